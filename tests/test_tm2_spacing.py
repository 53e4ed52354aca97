import os
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "tm2_spacing.py")
work = tempfile.mkdtemp()
failures = 0
runs = 0


def write_gds(name, boxes, layer=(134, 0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    index = layout.layer(*layer)
    for x0, y0, x1, y1 in boxes:
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    path = os.path.join(work, name + ".gds")
    layout.write(path)
    return path


def write_text(name, text):
    path = os.path.join(work, name)
    with open(path, "w") as output:
        output.write(text)
    return path


def run(name, layout, expected, must_hold, supply="TopMetal2", pending=""):
    global failures, runs
    runs += 1
    limits = write_text(name + ".toml", f'[routing]\ntop_supply_layer = "{supply}"\n')
    listed = write_text(name + ".pending", pending)
    result = subprocess.run([sys.executable, SCRIPT, "--limits", limits, "--pending", listed, "--key", "tm2_spacing/case", layout],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    good = result.returncode == expected and must_hold in output
    if not good:
        failures += 1
        print(f"  exit {result.returncode}, expected {expected}; wanted '{must_hold}' in:")
        print("".join("  | " + line + "\n" for line in output.splitlines()))
    print(f"{'pass' if good else 'FAIL'} tm2_spacing {name}")


# STRAPS
# Two straps 100 um long, one of them 6 um wide.
close = write_gds("close", [(0, 0, 100, 6), (0, 10, 100, 12)])
run("close", close, 1, "TopMetal2 lines 4.000 um apart over 100.0 um")
run("close_listed", close, 0, "pending as tm2_spacing/case", pending="tm2_spacing/case  listed by the test\n")
run("apart", write_gds("apart", [(0, 0, 100, 6), (0, 11, 100, 13)]), 0, "smallest spacing beside a wide line 5.000 um")
run("short_run", write_gds("short_run", [(0, 0, 40, 6), (0, 10, 40, 12)]), 0, "0 pairs under 5 um")
run("narrow", write_gds("narrow", [(0, 0, 100, 5), (0, 9, 100, 14)]), 0, "0 wider than 5 um")
run("vertical", write_gds("vertical", [(0, 0, 8, 200), (11, 20, 13, 120)]), 1, "3.000 um apart over 100.0 um")
run("stale_row", write_gds("stale_row", [(0, 0, 100, 6), (0, 20, 100, 26)]), 1, "must go",
    pending="tm2_spacing/case  listed by the test\n")

# LAYER ABSENT
only_metal1 = write_gds("only_metal1", [(0, 0, 100, 6)], layer=(126, 0))
run("absent", only_metal1, 1, "no TopMetal2")
run("absent_partition", only_metal1, 0, "no TopMetal2, and the supply layer is TopMetal1", supply="TopMetal1")

# DEF
# Special wires of a routed DEF, read through the kit's layer map.
def_text = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 20000 ) ( 150000 20000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 27500 ) ( 150000 27500 ) ;
END SPECIALNETS
END DESIGN
"""
run("def", write_text("case.def", def_text), 1, "TopMetal2 lines 3.500 um apart")

shutil.rmtree(work)
print(f"{runs - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
