import argparse
import os
import sys
import tomllib

import klayout.db as db

# The kit's TM2.bR: TopMetal2 lines keep 5 um apart where one of them is wider than 5 um and they
# run side by side for more than 50 um. The figures are the specification's.
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 60.0                        # farthest neighbour for the smallest spacing reported
TOPMETAL2 = (134, 0)                    # drawn TopMetal2 in the kit's layer map

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS, or DEF where the GDS is missing")
parser.add_argument("--limits", required=True, help="the level's limits file, for routing.top_supply_layer")
parser.add_argument("--pending", required=True, help="signoff/pending")
parser.add_argument("--key", required=True, help="the row that may list a miss")
parser.add_argument("--lef", action="append", default=[], help="technology LEF for a DEF")
args = parser.parse_args()
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
name = args.layout

with open(args.limits, "rb") as limits:
    supply_layer = tomllib.load(limits).get("routing", {}).get("top_supply_layer")
if supply_layer is None:
    sys.exit(f"FAIL {name}: {args.limits} names no routing.top_supply_layer")
with open(args.pending) as pending:
    listed = args.key in [line.split()[0] for line in pending if line.split()]

# LAYOUT
# A DEF is read through the kit's layer map, so that its TopMetal2 wires, special wires and vias
# land on the GDS layer.
layout = db.Layout()
options = db.LoadLayoutOptions()
options.warn_level = 0
if args.layout.endswith(".def"):
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
    config.lef_files = args.lef or [os.path.join(kit, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
layout.read(args.layout, options)
top = layout.top_cell()
index = layout.find_layer(*TOPMETAL2)
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()
to_dbu = 1.0 / layout.dbu

if metal.is_empty():
    if supply_layer == "TopMetal2":
        print(f"FAIL {name}: no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}), though the supply layer is TopMetal2")
        sys.exit(1)
    print(f"ok   {name}: no TopMetal2, and the supply layer is {supply_layer}")
    if listed:
        print(f"FAIL {name}: nothing fails, so the pending row {args.key} must go")
        sys.exit(1)
    sys.exit(0)

# WIDE LINES
# An opening by half the width keeps only what is wider than 5 um.
half = round(WIDE_UM / 2 * to_dbu)
wide = metal.sized(-half).sized(half) & metal

# PAIRS
# Every pair of facing edges within the search distance, shielded by metal between them, measured
# square to the edges. The pair counts where one edge lies on a wide line and the two run side by
# side for more than 50 um.
pairs = metal.space_check(round(SEARCH_UM * to_dbu), False, db.Metrics.Projection, None, None, None, True)
smallest = None
violations = []
for pair in pairs.each():
    first = pair.first
    second = pair.second
    run = min(first.length(), second.length()) * layout.dbu
    if run <= RUN_UM:
        continue
    if db.Edges([first]).interacting(wide).is_empty() and db.Edges([second]).interacting(wide).is_empty():
        continue
    spacing = pair.distance() * layout.dbu
    box = pair.bbox()
    found = (spacing, run, box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
    if smallest is None or spacing < smallest[0]:
        smallest = found
    if spacing < SPACE_UM:
        violations.append(found)

# REPORT
for spacing, run, x0, y0, x1, y1 in sorted(violations):
    print(f"FAIL {name}: TopMetal2 lines {spacing:.3f} um apart over {run:.1f} um, in ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
closest = "none within %.0f um" % SEARCH_UM if smallest is None else "%.3f um over %.1f um at (%.2f, %.2f)" % (
    smallest[0], smallest[1], smallest[2], smallest[3])
summary = (f"{name}: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um, "
           f"{len(violations)} pairs under {SPACE_UM:g} um over more than {RUN_UM:g} um; smallest spacing beside a wide line {closest}")
if violations and listed:
    print(f"open {summary}, pending as {args.key}")
elif violations:
    print(f"FAIL {summary}")
    sys.exit(1)
elif listed:
    print(f"FAIL {summary}; nothing fails, so the pending row {args.key} must go")
    sys.exit(1)
else:
    print(f"ok   {summary}")
