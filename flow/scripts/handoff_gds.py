import argparse
import hashlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="the merged block GDS")
parser.add_argument("--top", required=True, help="top cell, and its routed DEF, as NAME=DEF")
parser.add_argument("--block", action="append", default=[],
                    help="hardened block as NAME=DEF=GDS: its routed DEF and its own GDS")
parser.add_argument("--macro", action="append", default=[], help="master of a macro that the DEFs place")
args = parser.parse_args()
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# DEF PLACEMENTS
# Instances of the blocks and macros in a level's routed DEF, by master.
def placements(path, masters):
    counts = {}
    inside = False
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return counts
            elif inside and words[0] == "-" and len(words) > 2 and words[2] in masters:
                counts[words[2]] = counts.get(words[2], 0) + 1
    raise ValueError(f"{path}: no COMPONENTS section")


def split(text, parts):
    fields = text.split("=")
    if len(fields) != parts or not all(fields):
        sys.exit(f"FAIL cannot read '{text}', want {parts} fields joined by '='")
    return fields


top_name, top_def = split(args.top, 2)
blocks = [split(text, 3) for text in args.block]
masters = set(args.macro) | {name for name, _, _ in blocks}
levels = [(top_name, top_def)] + [(name, path) for name, path, _ in blocks]
try:
    wanted = {name: placements(path, masters) for name, path in levels}
except (OSError, ValueError) as error:
    sys.exit(f"FAIL {error}")

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"FAIL {args.gds}: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{args.gds} has top cells {tops}, not {top_name} alone")


def children(cell):
    found = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        found[name] = found.get(name, 0) + instance.size()
    return found


def has_shapes(cell):
    return not db.RecursiveShapeIterator(layout, cell, layout.layer_indexes()).at_end()


# BLOCKS AND MACROS
# Each level's cell holds every block and macro that its DEF places, and every cell that it
# places holds shapes, so that no GDS was left out of the merge.
for name, path in levels:
    cell = layout.cell(name)
    if cell is None:
        fail(f"{args.gds} has no cell {name}")
        continue
    held = children(cell)
    for master in sorted(masters):
        if held.get(master, 0) != wanted[name].get(master, 0):
            fail(f"{name} holds {held.get(master, 0)} of {master}, its DEF places {wanted[name].get(master, 0)}")
    empty = sorted(child for child in held if not has_shapes(layout.cell(child)))
    if empty:
        fail(f"{name} places {len(empty)} cells without shapes: {' '.join(empty[:10])}")
    listed = ", ".join(f"{held[master]} {master}" for master in sorted(masters) if held.get(master))
    print(f"handoff_gds: {name} holds {listed or 'no block or macro'}, {len(held)} kinds of cell")


# BLOCK CONTENT
# A block's own shapes and placements in the merged GDS equal those of its own GDS. Its leaf cells
# come from the libraries and are compared only for having shapes.
def signature(source, cell):
    digest = hashlib.sha256()
    for index in sorted(source.layer_indexes(), key=lambda i: (source.get_info(i).layer, source.get_info(i).datatype)):
        lines = sorted(str(shape) for shape in cell.shapes(index).each())
        if lines:
            digest.update(f"{source.get_info(index)}\n".encode())
            digest.update("\n".join(lines).encode())
    placed = sorted(f"{source.cell(instance.cell_index).name} {instance.trans} {instance.size()}"
                    for instance in cell.each_inst())
    digest.update("\n".join(placed).encode())
    return digest.hexdigest(), len(placed)


for name, _, own_gds in blocks:
    merged = layout.cell(name)
    if merged is None:
        continue
    own = db.Layout()
    try:
        own.read(own_gds)
    except RuntimeError as error:
        fail(f"{own_gds}: {error}")
        continue
    if own.cell(name) is None:
        fail(f"{own_gds} has no cell {name}")
        continue
    if own.dbu != layout.dbu:
        fail(f"{own_gds} has a database unit of {own.dbu}, the merged GDS {layout.dbu}")
        continue
    merged_signature, count = signature(layout, merged)
    own_signature, _ = signature(own, own.cell(name))
    if merged_signature != own_signature:
        fail(f"{name} in {args.gds} differs from {own_gds} in its own shapes or placements")
    else:
        print(f"handoff_gds: {name} equals {own_gds} in its own shapes and {count} placements")

if failures:
    print(f"handoff_gds: {len(failures)} faults")
    sys.exit(1)
print(f"handoff_gds: {args.gds} PASS")
