import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "scripts", "power_table.py")
CASE = os.path.join(ROOT, "tests", "cases", "power_table")
work = tempfile.mkdtemp()
failures = 0


def list_rows(text):
    rows = []
    for line in text.splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
    return rows


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, folder, "--run", "case"], capture_output=True, text=True)


def copy(name):
    folder = os.path.join(work, name)
    shutil.copytree(CASE, folder)
    return folder


def edit(path, change):
    with open(path) as source:
        text = source.read()
    with open(path, "w") as output:
        output.write(change(text))


# GOOD CASE
result = run(CASE)
rows = list_rows(result.stdout)
expected = [
    ["Sequential", "4", "9.00", "9.00", "+0.000%"],
    ["Clock network", "4", "1.80", "1.80", "+0.000%"],
    ["Combinational", "3", "0.45", "0.45", "+0.000%"],
    ["SRAM (macros)", "1", "4.01", "4.01", "+0.000%"],
    ["Total", "12", "15.26", "15.26", "+0.000%"],
    ["``u_unit``, split below", "3", "8.00", "1", "0.20", "4.01", "12.21"],
    ["``u_unit.u_sub``", "2", "6.00", "0", "0.00", "0.00", "6.00"],
    ["``u_unit (own cells)``", "1", "2.00", "0", "0.00", "4.01", "6.01"],
    ["``sg13g2_buf_4``", "1", "0.50"],
    ["Tree buffers", "2", "1.50"],
    ["``core_clk``", "4", "1", "1.80", "4 registers, 1 SRAM"],
    ["``scan_clk``", "1", "0", "0.05", "none"],
]
if result.returncode != 0:
    print(f"FAIL good case exits {result.returncode}: {result.stderr.strip()}")
    failures += 1
for row in expected:
    if row not in rows:
        print(f"FAIL good case lacks the row {row}")
        failures += 1
if "(+2.78%)" not in result.stdout:
    print("FAIL good case does not compare the traced trees with clock_power_mw (+2.78%)")
    failures += 1

# BAD CASES
def drop_leakage(text):
    lines = [line.split("\t") for line in text.splitlines()]
    return "\n".join("\t".join(fields[:4] + fields[5:]) for fields in lines) + "\n"


def clock_off(text):
    report = json.loads(text)
    report["figures"]["clock_power_mw"] = 1.9
    return json.dumps(report)


def no_macro(text):
    report = json.loads(text)
    del report["figures"]["macro_power_mw"]
    return json.dumps(report)


bad = [
    ("missing column", "power/instances.tsv", drop_leakage, "column leakage_w is missing"),
    ("unparsed line", "power/instances.tsv", lambda text: text.replace("\t3e-3\t1e-3\t", "\t3e-3\tn/a\t"), "does not parse"),
    ("short line", "power/instances.tsv", lambda text: text.replace("\t0.0\t0.0\t0.0\t0.0\n", "\t0.0\t0.0\n"), "fields"),
    ("sum disagrees", "report.json", clock_off, "clock_power_mw"),
    ("missing figure", "report.json", no_macro, "macro_power_mw is missing"),
    ("unfinished clock log", "power/clocks.log", lambda text: text.replace("SCRIPT FINISHED\n", ""), "did not finish"),
    ("missing netlist", "layout/final.v", None, "cannot be traced"),
]
for name, path, change, message in bad:
    folder = copy(name.replace(" ", "_"))
    if change is None:
        os.remove(os.path.join(folder, path))
    else:
        edit(os.path.join(folder, path), change)
    result = run(folder)
    if result.returncode == 0 or message not in result.stderr:
        print(f"FAIL {name}: exit {result.returncode}, expected a failure naming '{message}', got: {result.stderr.strip()}")
        failures += 1
    else:
        print(f"pass {name} fails: {result.stderr.strip().splitlines()[0]}")

shutil.rmtree(work)
print(f"{'FAIL' if failures else 'pass'} test_power_table, {failures} failures")
sys.exit(1 if failures else 0)
