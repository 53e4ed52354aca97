#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUP_FIGURES = [
    ("sequential", "Sequential", "sequential_power_mw"),
    ("clock", "Clock network", "clock_power_mw"),
    ("combinational", "Combinational", "combinational_power_mw"),
    ("macro", "SRAM (macros)", "macro_power_mw"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
HELD_PINS = {"S", "GATE", "SCE", "SCD", "SET_B", "RESET_B", "TE", "EN"}
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antenna)")


class PowerError(Exception):
    pass


def read_json(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path}: missing")
    try:
        with open(path) as source:
            return json.load(source)
    except ValueError as error:
        raise PowerError(f"{path}: does not parse ({error})")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise PowerError(f"{path}: figure {name} is missing")
    return float(value)


def run_name(report, path):
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            match = re.search(r"test=(\S+), mode (\S+), corner (\S+)", item.get("text", ""))
            if match:
                return match.groups()
    raise PowerError(f"{path}: the power check names no run (test, mode and corner)")


def read_instances(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path}: missing")
    rows = []
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise PowerError(f"{path}: empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise PowerError(f"{path}: column {', '.join(missing)} is missing")
        index = {column: header.index(column) for column in COLUMNS}
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                raise PowerError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                row = {
                    "instance": fields[index["instance"]],
                    "cell": fields[index["cell"]],
                    "internal": float(fields[index["internal_w"]]) * 1e3,
                    "switching": float(fields[index["switching_w"]]) * 1e3,
                    "leakage": float(fields[index["leakage_w"]]) * 1e3,
                    "total": float(fields[index["total_w"]]) * 1e3,
                }
            except ValueError as error:
                raise PowerError(f"{path}:{number}: does not parse ({error})")
            if not row["instance"] or not row["cell"]:
                raise PowerError(f"{path}:{number}: no instance or cell name")
            rows.append(row)
    if not rows:
        raise PowerError(f"{path}: no instances")
    return rows


def read_clock_log(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path}: missing")
    groups = defaultdict(set)
    clocks = []
    finished = False
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["GROUP"] and len(fields) == 3:
                groups[fields[1]].add(fields[2])
            elif fields[:1] == ["CLOCK"] and len(fields) == 4:
                clocks.append((fields[1], float(fields[2]) * 1e9, int(fields[3])))
            elif fields[:2] == ["SCRIPT", "FINISHED"]:
                finished = True
    if not finished:
        raise PowerError(f"{path}: the clock session did not finish")
    if not groups["sequential"] or not groups["clock"] or not clocks:
        raise PowerError(f"{path}: no GROUP sequential, GROUP clock or CLOCK lines")
    return groups, clocks


def read_netlist(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path}: missing, so the clock trees cannot be traced")
    with open(path) as source:
        text = source.read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise PowerError(f"{path}: no module")
    loads = defaultdict(list)
    outputs = defaultdict(list)
    cells = {}
    name = r"(?:\\\S+\s|[A-Za-z_][\w$\[\]]*)"
    statement = re.compile(rf"^\s*({name})\s*({name})\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(rf"\.(\w+)\s*\(\s*({name})?\s*\)")
    for match in statement.finditer(body.group(1)):
        cell = match.group(1).strip().lstrip("\\")
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instance = match.group(2).strip().lstrip("\\")
        cells[instance] = cell
        for pin, net in connection.findall(match.group(3)):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                outputs[instance].append(net)
            else:
                loads[net].append((instance, pin))
    if not cells:
        raise PowerError(f"{path}: no instances")
    return cells, loads, outputs


def trace_trees(roots, loads, outputs, sinks, cells):
    owner = {}
    trees = {}
    for root in roots:
        members = []
        ends = defaultdict(set)
        nets = [root]
        seen = {root}
        while nets:
            net = nets.pop()
            for instance, pin in loads.get(net, []):
                if instance in sinks:
                    ends[sinks[instance]].add(instance)
                    continue
                if pin in HELD_PINS or instance in owner or PHYSICAL_CELLS.match(cells.get(instance, "")):
                    continue
                owner[instance] = root
                members.append(instance)
                for driven in outputs.get(instance, []):
                    if driven not in seen:
                        seen.add(driven)
                        nets.append(driven)
        trees[root] = (members, ends)
    return trees, owner


def share(value, reference):
    if reference == 0:
        return 0.0 if value == 0 else float("inf")
    return (value - reference) / reference


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for position, value in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {value}")
    return "\n".join(lines) + "\n"


def mw(value):
    if abs(value) >= 0.005 or abs(value) < 0.00005:
        return f"{value:.2f}"
    return f"{value:.4f}"


def count(value):
    return f"{value:,}"


def unit_rows(rows, expand_share):
    units = defaultdict(lambda: {"flops": 0, "flop": 0.0, "other": 0, "other_mw": 0.0, "sram": 0.0, "total": 0.0})

    def add(path, row):
        unit = units[path]
        kind = row["group"]
        if kind == "sequential":
            unit["flops"] += 1
            unit["flop"] += row["total"]
        elif kind == "macro":
            unit["sram"] += row["total"]
        else:
            unit["other"] += 1
            unit["other_mw"] += row["total"]
        unit["total"] += row["total"]

    level_total = sum(row["total"] for row in rows)

    def split(members, depth, parent_total, prefix):
        children = defaultdict(list)
        own = []
        for row in members:
            parts = row["instance"].split(".")
            if len(parts) > depth + 1:
                children[".".join(parts[:depth + 1])].append(row)
            else:
                own.append(row)
        ordered = sorted(children.items(), key=lambda item: -sum(row["total"] for row in item[1]))
        result = []
        for path, group in ordered:
            power = sum(row["total"] for row in group)
            if parent_total > 0 and power > expand_share * parent_total and any(
                    len(row["instance"].split(".")) > depth + 2 for row in group):
                result.append((path, "expanded", group))
                result.extend(split(group, depth + 1, power, path))
            else:
                result.append((path, "unit", group))
        if own and prefix:
            result.append((f"{prefix} (own cells)", "unit", own))
        return result

    named = []
    loose = defaultdict(list)
    for row in rows:
        kind = row["group"]
        if "." in row["instance"] or kind == "child":
            named.append(row)
        elif PHYSICAL_CELLS.match(row["cell"]):
            loose["fill, decap and antenna cells"].append(row)
        elif kind == "clock":
            loose["clock network without hierarchy in its names"].append(row)
        elif kind == "sequential":
            loose["level's own registers (no hierarchy in their names)"].append(row)
        elif kind == "macro":
            loose["SRAMs without hierarchy in their names"].append(row)
        else:
            loose["logic without hierarchy in its names (synthesis, repair, scan)"].append(row)

    # A hardened child is one instance without a dot, so it gets a leaf to stand as a unit.
    named = [row if "." in row["instance"] else dict(row, instance=row["instance"] + ".(child)") for row in named]
    for path, kind, members in split(named, 0, level_total, ""):
        for row in members:
            add(path, row)
        units[path]["kind"] = kind
    for path, members in sorted(loose.items(), key=lambda item: -sum(row["total"] for row in item[1])):
        for row in members:
            add(path, row)
        units[path]["kind"] = "loose"
    return units


def build(args):
    level = args.level.rstrip("/")
    report_path = os.path.join(level, "report.json")
    report = read_json(report_path)
    name = report.get("name") or os.path.basename(level)
    test, mode, corner = run_name(report, report_path)
    rows = read_instances(os.path.join(level, "power", "instances.tsv"))
    groups, clocks = read_clock_log(os.path.join(level, "power", "clocks.log"))

    children = {}
    for entry in args.child:
        if "=" not in entry:
            raise PowerError(f"--child {entry}: expected CELL=FOLDER")
        cell, folder = entry.split("=", 1)
        child_path = os.path.join(folder, "report.json")
        children[cell] = figure(read_json(child_path), "power_mw", child_path)

    # SIGN-OFF GROUPS
    # Sign-off counts a macro as a register too, so the macro test comes first.
    group_of = {}
    for row in rows:
        instance = row["instance"]
        if row["cell"] in children:
            kind = "child"
        elif row["cell"].startswith(args.macro_prefix):
            kind = "macro"
        elif instance in groups["clock"]:
            kind = "clock"
        elif instance in groups["sequential"]:
            kind = "sequential"
        else:
            kind = "combinational"
        group_of[instance] = kind
        row["group"] = kind
    named = set(group_of)
    for kind in ("clock", "sequential"):
        absent = groups[kind] - named
        if absent:
            raise PowerError(f"clocks.log lists {len(absent)} {kind} instances that instances.tsv lacks, "
                             f"for example {sorted(absent)[0]}")

    sums = defaultdict(float)
    cell_counts = defaultdict(int)
    for row in rows:
        kind = group_of[row["instance"]]
        sums[kind] += row["total"]
        cell_counts[kind] += 1
        for part in ("internal", "switching", "leakage", "total"):
            sums["own_" + part] += row[part]
    child_instances = [row for row in rows if group_of[row["instance"]] == "child"]
    child_power = sum(children[row["cell"]] for row in child_instances)
    unused = set(children) - {row["cell"] for row in child_instances}
    if unused:
        raise PowerError(f"--child {', '.join(sorted(unused))}: no such instance in instances.tsv")
    sums["macro"] += child_power + sum(row["total"] for row in child_instances)

    # CHECKS AGAINST THE REPORT
    checks = [
        ("power_mw", sums["own_total"] + child_power),
        ("internal_power_mw", sums["own_internal"]),
        ("switching_power_mw", sums["own_switching"]),
        ("leakage_power_mw", sums["own_leakage"]),
    ] + [(key, sums[kind]) for kind, _, key in GROUP_FIGURES]
    failures = []
    compared = {}
    for key, value in checks:
        reference = figure(report, key, report_path)
        compared[key] = (value, reference)
        if abs(share(value, reference)) > TOLERANCE:
            failures.append(f"{key}: instances.tsv sums to {value:.4f} mW, report.json gives {reference:.4f} mW")
    if failures:
        raise PowerError("sums of instances.tsv disagree with report.json by more than "
                         f"{TOLERANCE:.1%}:\n  " + "\n  ".join(failures))

    # CLOCK TREES
    cells, loads, outputs = read_netlist(os.path.join(level, "layout", "final.v"))
    absent = [row["instance"] for row in rows if row["instance"] not in cells and not PHYSICAL_CELLS.match(row["cell"])]
    if absent:
        raise PowerError(f"layout/final.v lacks {len(absent)} instances of instances.tsv, for example {absent[0]}")
    sinks = {}
    for instance, kind in group_of.items():
        if kind == "sequential":
            sinks[instance] = "registers"
        elif kind == "macro":
            sinks[instance] = "SRAMs"
        elif kind == "child":
            sinks[instance] = "partitions"
    roots = [clock for clock, _, _ in clocks] + [root for root in args.extra_root if root not in [c for c, _, _ in clocks]]
    for root in roots:
        if root not in loads:
            raise PowerError(f"layout/final.v: clock root {root} drives nothing")
    trees, owner = trace_trees(roots, loads, outputs, sinks, cells)
    power_of = {row["instance"]: row["total"] for row in rows}
    traced_power = sum(power_of.get(instance, 0.0) for instance in owner)
    signoff_clock = groups["clock"] & named
    only_traced = sorted(set(owner) - signoff_clock)
    only_signoff = sorted(signoff_clock - set(owner))

    # OUTPUT
    out = []
    title = f"{name} power"
    out.append(title + "\n" + "=" * len(title) + "\n")
    out.append(f"Run: {args.run}, test {test}, mode {mode}, corner {corner}. Every figure below is the sum of "
               f"power/instances.tsv of that run unless a row says otherwise.\n")
    if children:
        out.append("Each hardened child counts with the power of its own run: "
                   + ", ".join(f"{cell} {mw(power)} mW" for cell, power in sorted(children.items())) + ".\n")

    own_total = sums["own_total"]
    group_rows = []
    for kind, label, key in GROUP_FIGURES:
        value, reference = compared[key]
        cells_here = cell_counts[kind] + (len(child_instances) if kind == "macro" else 0)
        group_rows.append([label, count(cells_here), mw(value), mw(reference), f"{share(value, reference):+.3%}"])
    value, reference = compared["power_mw"]
    group_rows.append(["Total", count(len(rows)), mw(value), mw(reference), f"{share(value, reference):+.3%}"])
    out.append("Power by group\n--------------\n")
    out.append("The groups are sign-off's own. A cell is in the clock network when one of its outputs carries a "
               "clock in the mode of the power run (power/clocks.log), a register when the timer lists it as one, "
               "and an SRAM when it is a macro. Sign-off puts a macro in the SRAM group before the register "
               "group. The sums agree with report.json within "
               f"{TOLERANCE:.1%} on every figure.\n")
    if children:
        out.append(f"The level's own cells take {mw(own_total)} mW, and the SRAM row holds the children too.\n")
    out.append(table("Power by group (mW)", ["Group", "Cells", "mW", "report.json", "Difference"], group_rows))

    units = unit_rows(rows, args.expand_share)
    rows_by_name = {row["instance"]: row for row in child_instances}
    out.append("Power by unit\n-------------\n")
    out.append("A unit is the hierarchy in the instance names. A unit that takes more than "
               f"{args.expand_share:.0%} of its parent is shown again split into its own units. Cells that "
               "synthesis, the tree builder and the repair steps named without a hierarchy stand in rows of "
               "their own, so the rows of the first level add up to the level's total. Flops are the timer's "
               "registers (latches included).\n")
    unit_table = []
    for path, unit in units.items():
        label = f"``{path}``" if unit["kind"] != "loose" else path
        if unit["kind"] == "expanded":
            label += ", split below"
        child = rows_by_name.get(path)
        if child and child["group"] == "child":
            unit_table.append([f"``{path}``, ``{child['cell']}`` from its own run", "", "", "", "", "",
                               mw(children[child["cell"]])])
            continue
        unit_table.append([label, count(unit["flops"]), mw(unit["flop"]), count(unit["other"]), mw(unit["other_mw"]),
                           mw(unit["sram"]), mw(unit["total"])])
    out.append(table("Power by unit (mW)", ["Unit", "Flops", "Flop mW", "Other cells", "Other mW", "SRAM mW", "Total mW"],
                     unit_table))

    out.append("Clock network\n-------------\n")
    buffers = defaultdict(lambda: [0, 0.0])
    other = defaultdict(lambda: [0, 0.0])
    for row in rows:
        if group_of[row["instance"]] != "clock":
            continue
        if row["instance"].startswith(args.tree_buffer_prefix):
            buffers[row["cell"]][0] += 1
            buffers[row["cell"]][1] += row["total"]
        else:
            if "lgcp" in row["cell"]:
                kind = "clock gates"
            elif "mux" in row["cell"]:
                kind = "clock muxes"
            else:
                kind = "other buffers and delay cells"
            other[(kind, row["cell"])][0] += 1
            other[(kind, row["cell"])][1] += row["total"]
    buffer_rows = [[f"``{cell}``", count(number), mw(power)] for cell, (number, power) in sorted(buffers.items())]
    buffer_rows.append(["Tree buffers", count(sum(v[0] for v in buffers.values())), mw(sum(v[1] for v in buffers.values()))])
    out.append(f"Tree buffers are the clock network's cells named ``{args.tree_buffer_prefix}*`` by the tree builder.\n")
    out.append(table("Clock tree buffers by cell", ["Cell", "Count", "mW"], buffer_rows))
    other_rows = [[kind, f"``{cell}``", count(number), mw(power)] for (kind, cell), (number, power) in sorted(other.items())]
    out.append(table("Other cells of the clock network", ["Kind", "Cell", "Count", "mW"], other_rows))

    out.append("Tree membership comes from a trace of layout/final.v: from each clock's source pin forward through "
               "every cell input but selects, enables and resets, stopping at registers, SRAMs and partitions. "
               "Trees are traced in sign-off's clock order, then "
               + ", ".join(f"``{root}``" for root in args.extra_root)
               + ", so a clock mux belongs to the functional clock that it passes in this mode.\n")
    tree_rows = []
    for root in roots:
        members, ends = trees[root]
        power = sum(power_of.get(instance, 0.0) for instance in members)
        gates = sum(1 for instance in members if "lgcp" in cells.get(instance, ""))
        reached = ", ".join(f"{len(ends[kind]):,} {kind if len(ends[kind]) > 1 else kind[:-1]}"
                            for kind in ("registers", "SRAMs", "partitions") if ends[kind]) or "none"
        tree_rows.append([f"``{root}``", count(len(members)), count(gates), mw(power), reached])
    tree_rows.append(["All trees", count(len(owner)), count(sum(1 for i in owner if "lgcp" in cells.get(i, ""))),
                      mw(traced_power), ""])
    out.append(table("Clock power by tree", ["Tree", "Cells", "Gates", "mW", "Sinks"], tree_rows))

    clock_reference = compared["clock_power_mw"][1]
    notes = [f"The traced trees hold {count(len(owner))} cells and {mw(traced_power)} mW, against report.json's "
             f"clock_power_mw of {mw(clock_reference)} mW ({share(traced_power, clock_reference):+.2%})."]
    if only_traced:
        notes.append(f"{len(only_traced)} traced {'cell' if len(only_traced) == 1 else 'cells'} ({mw(sum(power_of.get(i, 0.0) for i in only_traced))} mW) "
                     f"{'is' if len(only_traced) == 1 else 'are'} not in sign-off's clock group, because no clock of this mode passes them: "
                     + ", ".join(f"``{i}``" for i in only_traced[:6]) + (" and more" if len(only_traced) > 6 else "") + ".")
    if only_signoff:
        notes.append(f"{len(only_signoff)} {'cell' if len(only_signoff) == 1 else 'cells'} of sign-off's clock group "
                     f"({mw(sum(power_of.get(i, 0.0) for i in only_signoff))} mW) {'is' if len(only_signoff) == 1 else 'are'} on no traced tree: "
                     + ", ".join(f"``{i}``" for i in only_signoff[:6]) + (" and more" if len(only_signoff) > 6 else "") + ".")
    clocked = set()
    for members, ends in trees.values():
        for instances in ends.values():
            clocked |= instances
    idle = sorted(instance for instance, kind in group_of.items() if kind == "sequential" and instance not in clocked)
    if idle:
        notes.append(f"{len(idle)} registers ({mw(sum(power_of[i] for i in idle))} mW) are on no tree, for example "
                     f"``{idle[0]}``.")
    if not only_traced and not only_signoff:
        notes.append("The trace and sign-off's clock group hold exactly the same cells.")
    out.append(" ".join(notes) + "\n")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="one level's sign-off folder (report.json, power/, layout/)")
    parser.add_argument("--run", default="the sign-off run of this folder", help="the run named in the heading")
    parser.add_argument("--child", action="append", default=[], help="CELL=FOLDER of a hardened child")
    parser.add_argument("--extra-root", action="append", default=None,
                        help="a clock pin that the power run's mode does not define (default scan_clk)")
    parser.add_argument("--macro-prefix", default="RM_")
    parser.add_argument("--tree-buffer-prefix", default="clkbuf_")
    parser.add_argument("--expand-share", type=float, default=0.4)
    parser.add_argument("--output")
    args = parser.parse_args()
    if args.extra_root is None:
        args.extra_root = ["scan_clk"]
    try:
        text = build(args)
    except PowerError as error:
        print(f"power_table: FAIL {error}", file=sys.stderr)
        return 1
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
