#!/usr/bin/env python3
"""Compares the capacitance of two extractions of one routed layout, net by net."""
import argparse
import collections
import re
import sys

import numpy

SIZE_BINS_FF = [0, 2, 5, 10, 20, 50, 100, float("inf")]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Maps each net to its total, ground and coupling capacitance in fF, and its pin count."""
    names = {}
    nets = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                name = plain(names.get(words[1], words[1]))
                net = nets[name] = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": 0.0, "pins": 0}
                section = None
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                net["pins"] += 1
            elif section == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2]) * scale
            elif section == "*CAP" and len(words) == 4:
                net["coupling"] += float(words[3]) * scale
    if not nets:
        sys.exit(f"spef_compare: no nets in {path}")
    return nets


def read_def_wires(path):
    """Maps each routed net of a DEF to its wire length (um) on each layer and its cuts on each cut layer."""
    wires = {}
    units = 1000.0
    inside = False
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- "):
                net = wires[plain(line.split()[1])] = collections.Counter()
            elif inside and net is not None:
                for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", line)[1:]:
                    words = piece.replace("(", " ").replace(")", " ").split()
                    layer = words[0]
                    points = []
                    for word in words[1:]:
                        if word == "RECT":
                            break
                        cut = re.match(r"(?:TopVia|Via)\d", word)
                        if cut:
                            net[cut.group(0)] += 1
                        elif word == "*" or re.fullmatch(r"-?\d+", word):
                            points.append(word)
                    coordinates = []
                    for x, y in zip(points[0::2], points[1::2]):
                        last = coordinates[-1] if coordinates else (0.0, 0.0)
                        coordinates.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                    for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                        net[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
    if not wires:
        sys.exit(f"spef_compare: no routed nets in {path}")
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="LABEL=SPEF")
    parser.add_argument("second", help="LABEL=SPEF")
    parser.add_argument("--def", dest="layout", help="routed DEF of the same layout, for the fit by layer and cut")
    arguments = parser.parse_args()
    labels = []
    extractions = []
    for argument in (arguments.first, arguments.second):
        label, _, path = argument.partition("=")
        labels.append(label)
        extractions.append(read_spef(path))
    first, second = extractions
    common = sorted(set(first) & set(second))
    print(f"nets: {len(common)} in both, {len(first) - len(common)} in {labels[0]} alone, "
          f"{len(second) - len(common)} in {labels[1]} alone")

    # TOTALS
    print(f"{'extraction':12s} {'total pF':>9s} {'ground pF':>10s} {'coupling pF':>12s} {'coupling':>9s}")
    for label, nets in zip(labels, extractions):
        total = sum(nets[name]["total"] for name in common) / 1000
        ground = sum(nets[name]["ground"] for name in common) / 1000
        coupling = sum(nets[name]["coupling"] for name in common) / 1000
        print(f"{label:12s} {total:9.3f} {ground:10.3f} {coupling:12.3f} {coupling / total:9.1%}")

    # BY NET SIZE
    print(f"\nnets by {labels[1]}'s total (fF): count, {labels[0]} / {labels[1]} in pF, ratio")
    for low, high in zip(SIZE_BINS_FF, SIZE_BINS_FF[1:]):
        chosen = [name for name in common if low <= second[name]["total"] < high]
        if chosen:
            total_first = sum(first[name]["total"] for name in chosen) / 1000
            total_second = sum(second[name]["total"] for name in chosen) / 1000
            print(f"  {low:>4g} to {high:<4g} {len(chosen):6d} {total_first:9.3f} {total_second:9.3f} "
                  f"{total_first / total_second:6.3f}")

    # BY LAYER AND CUT
    if not arguments.layout:
        return
    wires = read_def_wires(arguments.layout)
    fitted = [name for name in common if name in wires]
    columns = [key for key in LAYERS + CUTS if any(wires[name][key] for name in fitted)] + ["pins"]
    matrix = numpy.array([[first[name]["pins"] if key == "pins" else wires[name][key] for key in columns]
                          for name in fitted])
    print(f"\nleast-squares fit of each net's total over {len(fitted)} nets (fF per um of wire, per cut, per pin)")
    print(f"{'term':8s} {'amount':>10s} " + " ".join(f"{label:>10s}" for label in labels) + f" {'excess pF':>10s}")
    fits = []
    for nets in extractions:
        totals = numpy.array([nets[name]["total"] for name in fitted])
        fits.append(numpy.linalg.lstsq(matrix, totals, rcond=None)[0])
    amounts = matrix.sum(axis=0)
    for index, key in enumerate(columns):
        excess = (fits[0][index] - fits[1][index]) * amounts[index] / 1000
        print(f"{key:8s} {amounts[index]:10.0f} " + " ".join(f"{fit[index]:10.4f}" for fit in fits) + f" {excess:10.3f}")


if __name__ == "__main__":
    main()
