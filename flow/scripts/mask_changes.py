#!/usr/bin/env python3
"""Counts, layer by layer, the area that differs between two GDS files of the same design, cell by
cell, with the placements of the cells compared too."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
before, after = layouts
if before.dbu != after.dbu:
    sys.exit("mask_changes: the two files have different database units")

# Cells and placements. A cell of one file only, or a placement that differs, counts as a change
# of every layer that the cell holds.
cells = sorted({cell.name for layout in layouts for cell in layout.each_cell()})
layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
placements = 0
differs = {layer: 0.0 for layer in layers}
for name in cells:
    pair = [layout.cell(name) if layout.has_cell(name) else None for layout in layouts]
    if None in pair:
        print(f"mask_changes: cell {name} is in one file only")
        placements += 1
        continue
    instances = [[f"{inst.cell.name} {inst.trans} {inst.na} {inst.nb}" for inst in cell.each_inst()] for cell in pair]
    if sorted(instances[0]) != sorted(instances[1]):
        # Vias are cells of their own, so a rerouted wire shows here too. Each placement of one
        # file only changes the layers of its cell.
        placements += 1
        moved = {}
        for sign, own, other in ((-1, instances[0], instances[1]), (1, instances[1], instances[0])):
            remaining = list(other)
            for text in own:
                if text in remaining:
                    remaining.remove(text)
                else:
                    moved[text.split()[0]] = moved.get(text.split()[0], 0) + 1
        for child_name, count in sorted(moved.items()):
            child = (after if after.has_cell(child_name) else before).cell(child_name)
            child_layout = after if after.has_cell(child_name) else before
            child_layers = [(child_layout.get_info(index).layer, child_layout.get_info(index).datatype)
                            for index in child_layout.layer_indexes() if not child.bbox_per_layer(index).empty()]
            for layer in child_layers:
                differs[layer] = differs.get(layer, 0.0) + child.dbbox_per_layer(child_layout.find_layer(*layer)).area() * count
            print(f"mask_changes: cell {name}: {count} placements of {child_name} in one file only "
                  f"(layers {', '.join(f'{l}/{d}' for l, d in child_layers)})")
    for layer, datatype in layers:
        regions = []
        for layout, cell in zip(layouts, pair):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
        area = (regions[0] ^ regions[1]).area() * before.dbu ** 2
        if area > 0:
            differs[(layer, datatype)] += area
            print(f"mask_changes: cell {name} layer {layer}/{datatype}: {area:.4f} um2 differ")

changed = [layer for layer in sorted(differs) if differs[layer] > 0]
print(f"mask_changes: {len(cells)} cells, {placements} with other placements, "
      f"{len(changed)} of {len(layers)} layers differ: " + ", ".join(f"{l}/{d} {differs[(l, d)]:.3f} um2" for l, d in changed))
