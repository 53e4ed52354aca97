import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "flow", "scripts")
work = tempfile.mkdtemp()
failures = 0


def run(script, *words):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *words],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def expect(label, want, script, words, line):
    global failures
    code, text = run(script, *words)
    got = "pass" if code == 0 else "fail"
    if got == want and line in text:
        print(f"ok   {want}: {label}")
    else:
        print(f"FAIL {label}: expected {want} with '{line}', got {got}:\n{text}")
        failures += 1


# MERGED GDS
# A top with two copies of a block and one macro, the block with a macro of its own. Each case
# writes the merged GDS, the block's own GDS and both DEFs.
def write_layouts(name, top_cells=1, macro_a_shapes=True, placed_a=1, block_extra=False):
    folder = os.path.join(work, name)
    os.makedirs(folder)
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(8, 0)
    macro_a = layout.create_cell("MACRO_A")
    if macro_a_shapes:
        macro_a.shapes(metal).insert(db.Box(0, 0, 5000, 5000))
    macro_b = layout.create_cell("MACRO_B")
    macro_b.shapes(metal).insert(db.Box(0, 0, 3000, 3000))
    leaf = layout.create_cell("leaf")
    leaf.shapes(metal).insert(db.Box(0, 0, 480, 3780))
    block = layout.create_cell("blk")
    block.shapes(metal).insert(db.Box(0, 0, 20000, 200))
    block.insert(db.CellInstArray(macro_b.cell_index(), db.Trans(1000, 1000)))
    block.insert(db.CellInstArray(leaf.cell_index(), db.Trans(9000, 1000)))
    top = layout.create_cell("top")
    for x in (0, 30000):
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(x, 0)))
    for index in range(placed_a):
        top.insert(db.CellInstArray(macro_a.cell_index(), db.Trans(index * 6000, 30000)))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(0, 40000)))
    for index in range(top_cells - 1):
        layout.create_cell(f"stray{index}").shapes(metal).insert(db.Box(0, 0, 10, 10))
    merged = os.path.join(folder, "top.gds")
    layout.write(merged)

    own = db.Layout()
    own.dbu = 0.001
    own_metal = own.layer(8, 0)
    own_macro = own.create_cell("MACRO_B")
    own_leaf = own.create_cell("leaf")
    own_block = own.create_cell("blk")
    own_block.shapes(own_metal).insert(db.Box(0, 0, 20000, 200))
    if block_extra:
        own_block.shapes(own_metal).insert(db.Box(0, 400, 20000, 600))
    own_block.insert(db.CellInstArray(own_macro.cell_index(), db.Trans(1000, 1000)))
    own_block.insert(db.CellInstArray(own_leaf.cell_index(), db.Trans(9000, 1000)))
    own_gds = os.path.join(folder, "blk.gds")
    own.write(own_gds)

    top_def = os.path.join(folder, "top.def")
    with open(top_def, "w") as writer:
        writer.write("VERSION 5.8 ;\nDESIGN top ;\nCOMPONENTS 4 ;\n"
                     "- u_blk0 blk + FIXED ( 0 0 ) N ;\n- u_blk1 blk + FIXED ( 30000 0 ) N ;\n"
                     "- u_macro MACRO_A + FIXED ( 0 30000 ) N ;\n- u_leaf leaf + PLACED ( 0 40000 ) N ;\n"
                     "END COMPONENTS\nEND DESIGN\n")
    block_def = os.path.join(folder, "blk.def")
    with open(block_def, "w") as writer:
        writer.write("VERSION 5.8 ;\nDESIGN blk ;\nCOMPONENTS 2 ;\n"
                     "- u_macro MACRO_B + FIXED ( 1000 1000 ) N ;\n- u_leaf leaf + PLACED ( 9000 1000 ) N ;\n"
                     "END COMPONENTS\nEND DESIGN\n")
    return [merged, "--top", f"top={top_def}", "--block", f"blk={block_def}={own_gds}",
            "--macro", "MACRO_A", "--macro", "MACRO_B"]


expect("merged GDS with every block and macro", "pass", "handoff_gds.py", write_layouts("good"),
       "top holds 1 MACRO_A, 2 blk")
expect("a macro that the DEF places but the GDS lacks", "fail", "handoff_gds.py", write_layouts("lost", placed_a=0),
       "top holds 0 of MACRO_A, its DEF places 1")
expect("a macro whose GDS was not merged", "fail", "handoff_gds.py", write_layouts("empty", macro_a_shapes=False),
       "top places 1 cells without shapes: MACRO_A")
expect("a block that differs from its own GDS", "fail", "handoff_gds.py", write_layouts("other", block_extra=True),
       "blk in")
expect("a second top cell", "fail", "handoff_gds.py", write_layouts("stray", top_cells=2),
       "not top alone")

# MANIFEST
folder = os.path.join(work, "handoff")
os.makedirs(os.path.join(folder, "level"))
with open(os.path.join(folder, "level", "a.lib"), "w") as writer:
    writer.write("library (a) {}\n")
open(os.path.join(folder, "level", "b.spef"), "w").close()
manifest = os.path.join(folder, "manifest.tsv")
expect("an empty and a missing file", "fail", "handoff_manifest.py",
       [folder, "--manifest", manifest, "--expect", "level/a.lib", "--expect", "level/b.spef", "--expect", "level/c.v"],
       "FAIL missing level/c.v")
expect("an empty file", "fail", "handoff_manifest.py",
       [folder, "--manifest", manifest, "--expect", "level/a.lib", "--expect", "level/b.spef"], "FAIL empty level/b.spef")
os.remove(os.path.join(folder, "level", "b.spef"))
expect("a file that the list does not name", "fail", "handoff_manifest.py",
       [folder, "--manifest", manifest, "--expect", "level/c.v"], "FAIL unlisted level/a.lib")
expect("every listed file", "pass", "handoff_manifest.py", [folder, "--manifest", manifest, "--expect", "level/a.lib"],
       "1 files of")
with open(manifest) as reader:
    rows = [line.rstrip("\n").split("\t") for line in reader]
with open(os.path.join(folder, "level", "a.lib"), "rb") as reader:
    digest = hashlib.sha256(reader.read()).hexdigest()
commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
if ["file", "level/a.lib", "15", digest] in rows and rows[1][:2] == ["commit", commit]:
    print("ok   the manifest names the commit and each file's size and sha256")
else:
    print(f"FAIL the manifest rows are {rows}")
    failures += 1

# SCALED PARASITICS
spef = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*C_UNIT 1 PF
*R_UNIT 1 OHM

*D_NET n1 0.5
*CONN
*I u1:Y O *D inv
*I u2:A I *D inv
*CAP
1 u1:Y 0.1
2 n1:1 0.3
3 n1:1 n2:1 0.1
*RES
1 u1:Y n1:1 2.5
2 n1:1 u2:A 4
*END
"""
source = os.path.join(work, "nominal.spef")
with open(source, "w") as writer:
    writer.write(spef)
scaled = os.path.join(work, "slow.spef")
expect("capacitances scaled", "pass", "spef_scale.py", [source, scaled, "--factor", "1.1", "--note", "slow"],
       "1 nets, 3 capacitances times 1.1")
with open(scaled) as reader:
    lines = reader.read().splitlines()
wanted = ["// slow", "*D_NET n1 0.55", "1 u1:Y 0.11", "2 n1:1 0.33", "3 n1:1 n2:1 0.11", "1 u1:Y n1:1 2.5"]
if all(line in lines for line in wanted):
    print("ok   capacitances and the net total scale, resistances stay")
else:
    print(f"FAIL scaled SPEF:\n{chr(10).join(lines)}")
    failures += 1
with open(source, "w") as writer:
    writer.write(spef.replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"))
expect("a capacitance unit other than 1 PF", "fail", "spef_scale.py",
       [source, scaled, "--factor", "1.1", "--note", "slow"], "capacitance unit 1 FF")
with open(source, "w") as writer:
    writer.write(spef.replace("2 n1:1 0.3", "2 n1:1"))
expect("a capacitance line without a value", "fail", "spef_scale.py",
       [source, scaled, "--factor", "1.1", "--note", "slow"], "unread capacitance line")
if os.path.exists(scaled):
    print("FAIL a SPEF that could not be scaled is left behind")
    failures += 1
else:
    print("ok   a SPEF that could not be scaled is removed")
with open(source, "w") as writer:
    writer.write(spef.replace("2 n1:1 0.3", "2 n1:1 0.123456789"))
typical = os.path.join(work, "typ.spef")
expect("the typical corner", "pass", "spef_scale.py", [source, typical, "--factor", "1.0", "--note", "typ"],
       "1 nets, 3 capacitances times 1.0")
with open(typical) as reader:
    lines = reader.read().splitlines()
if "2 n1:1 0.123456789" in lines and "*D_NET n1 0.5" in lines:
    print("ok   a factor of 1 keeps every digit")
else:
    print(f"FAIL typical SPEF:\n{chr(10).join(lines)}")
    failures += 1
expect("a SPEF that is already scaled", "fail", "spef_scale.py", [typical, scaled, "--factor", "1.12", "--note", "slow"],
       "already scaled (typ)")

# TABLES
# A hand-off folder with its manifest and both corners' Gray-bus tables, one bus over the delay
# limit at the fast corner.
tables = os.path.join(work, "tables")
os.makedirs(os.path.join(tables, "reports"))
results = "build/{0}/pnr/results/ihp-sg13g2/{0}/base/6_final.gds"
with open(os.path.join(tables, "manifest.tsv"), "w") as writer:
    writer.write("kind\tname\tsize_or_state\tsha256\n")
    writer.write(f"commit\t{'c' * 40}\tclean\t\n")
    writer.write(f"source\t{results.format('csirx_port')}\t10\t{'a' * 64}\n")
    writer.write(f"source\t{results.format('evreux_csirx')}\t20\t{'b' * 64}\n")
    writer.write("file\treports/gray_bus_slow.tsv\t100\t" + "d" * 64 + "\n")


def write_gray(corner, buses, slow_delay="0.450"):
    with open(os.path.join(tables, "reports", f"gray_bus_{corner}.tsv"), "w") as writer:
        writer.write("copy\tlane\tbus\tclock\tdelay_ns\tskew_ns\n")
        for index in range(buses):
            copy, lane, bus = f"u_port{index // 8}", (index // 2) % 4, ("read", "write")[index % 2]
            delay = "3.100" if (corner, index) == ("fast", 5) else slow_delay
            writer.write(f"{copy}\t{lane}\t{bus}\tcore_clk\t{delay}\t0.040\n")


write_gray("slow", 32)
write_gray("fast", 32)
gray_rst = os.path.join(work, "gray.rst")
expect("the Gray-bus table of 32 buses", "pass", "handoff_tables.py", ["--handoff", tables, "--gray", gray_rst],
       "handoff_tables: " + gray_rst)
with open(gray_rst) as reader:
    text = reader.read()
if "32 buses, 1 over a limit" in text and "commit ccccccc (clean)" in text and \
        text.count(" pass\n") == 31 and text.count(" FAIL\n") == 1:
    print("ok   the table names its commit and marks the one bus over its limit")
else:
    print(f"FAIL Gray-bus table:\n{text}")
    failures += 1
write_gray("fast", 31)
expect("a corner without every bus", "fail", "handoff_tables.py", ["--handoff", tables, "--gray", gray_rst],
       "gray_bus_fast.tsv holds 31 buses, not 32")
os.remove(os.path.join(tables, "reports", "gray_bus_fast.tsv"))
expect("a corner without its table", "fail", "handoff_tables.py", ["--handoff", tables, "--gray", gray_rst],
       "gray_bus_fast.tsv: No such file")

document = os.path.join(work, "notes.rst")
with open(document, "w") as writer:
    writer.write("Notes\n=====\n\n.. table handoff, generated by flow/scripts/handoff_tables.py\nold text\n"
                 ".. end of table handoff\n\nAfter.\n")
expect("a document's generated table", "pass", "handoff_tables.py", ["--handoff", tables, "--doc", document],
       "tables handoff")
with open(document) as reader:
    text = reader.read()
if "old text" not in text and "commit ccccccc (clean)" in text and text.endswith(".. end of table handoff\n\nAfter.\n"):
    print("ok   the generated table replaces the old one and keeps the text around it")
else:
    print(f"FAIL document:\n{text}")
    failures += 1
with open(document, "w") as writer:
    writer.write("Notes\n=====\n\n.. table handoff, generated by flow/scripts/handoff_tables.py\nold text\n")
expect("a generated table that is not closed", "fail", "handoff_tables.py", ["--handoff", tables, "--doc", document],
       "opens table handoff without closing it")

shutil.rmtree(work)
print("test_handoff: pass" if failures == 0 else f"test_handoff: {failures} failed")
sys.exit(1 if failures else 0)
