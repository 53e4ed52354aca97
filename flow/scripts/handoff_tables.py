import argparse
import csv
import json
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff", help="the folder that make handoff built")
parser.add_argument("--signoff", default="build/signoff", help="sign-off's output folders, one per level")
parser.add_argument("--gray", help="the Gray-bus report to write, in reStructuredText")
parser.add_argument("--doc", help="a document whose generated tables are written again")
parser.add_argument("--report", action="append", default=[], metavar="LEVEL=NAME",
                    help="the sign-off folder of a level whose configuration has another name")
args = parser.parse_args()
REPORT_NAMES = dict(entry.split("=", 1) for entry in args.report)
GENERATOR = "flow/scripts/handoff_tables.py"
GRAY_BUSES = 32
GRAY_MAX_DELAY = 3.0
GRAY_MAX_SKEW = 0.5


class Unread(Exception):
    pass


def path(*parts):
    return os.path.join(args.handoff, *parts)


def read_lines(*parts):
    try:
        with open(path(*parts)) as reader:
            return reader.read().splitlines()
    except OSError as error:
        raise Unread(f"{error.filename}: {error.strerror}")


def read_tsv(*parts):
    lines = read_lines(*parts)
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        raise Unread(f"{path(*parts)} holds no row")
    return rows


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def table(header, rows):
    # A simple table: no cell of the first column may be empty, or its row joins the one above.
    for row in rows:
        if len(row) != len(header) or not row[0]:
            raise Unread(f"table row {row} does not fit {header}")
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# MANIFEST
manifest = {"source": {}, "file": {}, "fault": []}
for row in csv.reader(read_lines("manifest.tsv")[1:], delimiter="\t"):
    if len(row) != 4:
        raise SystemExit(f"FAIL unread manifest line {row}")
    kind, name, size, digest = row
    if kind == "commit":
        manifest["commit"] = (name, size)
    elif kind == "fault":
        manifest["fault"].append(name)
    elif kind in ("source", "file"):
        manifest[kind][name] = (int(size), digest)
    else:
        raise SystemExit(f"FAIL unread manifest kind {kind}")
if "commit" not in manifest:
    raise SystemExit("FAIL the manifest names no commit")
commit, tree = manifest["commit"]
short = commit[:7]


def source_digest(level, name):
    # The level's final layout, of whichever flow variant the hand-off read (base, or the ECO's eco)
    for source, (_, digest) in manifest["source"].items():
        if re.search(rf"build/{level}/pnr/results/ihp-sg13g2/{level}/[^/]+/{re.escape(name)}$", source):
            return digest
    raise SystemExit(f"FAIL the manifest names no {name} of {level}")


# TABLES
def provenance():
    top_gds = source_digest("evreux_csirx", "6_final.gds")
    port_gds = source_digest("csirx_port", "6_final.gds")
    lines = paragraph(f"Built by ``make handoff`` at commit {short} ({tree}) from the routed layouts in ``build/``. "
                      f"The block GDS has sha256 ``{top_gds[:16]}`` and the partition's ``{port_gds[:16]}``.")
    if manifest["fault"]:
        lines += paragraph(f"The hand-off of this run is incomplete. Its manifest lists {len(manifest['fault'])} faults:")
        lines += [f"- {fault}" for fault in manifest["fault"]]
    else:
        lines += paragraph(f"The manifest lists {len(manifest['file'])} files and no fault.")
    return lines


def signoff_report(level):
    report = os.path.join(args.signoff, REPORT_NAMES.get(level, level), "report.json")
    if not os.path.isfile(report):
        return None, f"no sign-off report at {report}"
    with open(report) as reader:
        data = json.load(reader)
    gds = source_digest(level, "6_final.gds")
    if gds not in data.get("inputs", {}).values():
        return None, f"the sign-off report at {report} judged another GDS"
    return data, None


def signoff():
    rows = []
    for level, name in (("csirx_port", "partition"), ("evreux_csirx", "top")):
        report, reason = signoff_report(level)
        if report is None:
            rows.append([name, reason, "", "", "", "", ""])
            continue
        checks = report["checks"]
        status = [checks[check]["status"] if check in checks else "not run" for check in ("drc", "lvs", "slack", "ir")]
        others = sorted(check for check, entry in checks.items() if entry["status"] not in ("pass", "n/a"))
        rows.append([name, report["verdict"], *status, ", ".join(others) or "none"])
    return paragraph("The sign-off reports whose inputs hold the same GDS as this hand-off, by its sha256:") + \
        table(["Level", "Verdict", "drc", "lvs", "slack", "ir", "Checks not passed"], rows)


def pins():
    lef = "\n".join(read_lines("evreux_csirx", "evreux_csirx.lef"))
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    if not size:
        raise Unread("no SIZE in the block LEF")
    width, height = float(size.group(1)), float(size.group(2))
    groups = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
        use = re.search(r"USE (\w+) ;", body).group(1)
        if use in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "in", "OUTPUT": "out"}[re.search(r"DIRECTION (\w+) ;", body).group(1)]
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d. ]+) ;", body)
        if not shapes:
            raise Unread(f"pin {name} has no shape")
        for layer, rect in shapes:
            left, bottom, right, top = map(float, rect.split())
            if left <= 0.0:
                edge, place = "west", (bottom + top) / 2
            elif right >= width:
                edge, place = "east", (bottom + top) / 2
            elif bottom <= 0.0:
                edge, place = "south", (left + right) / 2
            elif top >= height:
                edge, place = "north", (left + right) / 2
            else:
                raise Unread(f"pin {name} is not on an edge")
            lane = re.match(r"(phy\d+_lane\d+)_", name)
            bus = re.match(r"(.*)\[(\d+)\]$", name)
            key = f"{lane.group(1)}_*" if lane else bus.group(1) if bus else name
            group = groups.setdefault((edge, key), {"pins": set(), "bits": [], "directions": set(),
                                                    "layers": set(), "places": []})
            group["pins"].add(name)
            group["directions"].add(direction)
            group["layers"].add(layer)
            group["places"].append(place)
            if bus and not lane:
                group["bits"].append(int(bus.group(2)))
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    rows = []
    for (edge, key), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["places"]))):
        label = f"``{key}[{max(group['bits'])}:{min(group['bits'])}]``" if group["bits"] else f"``{key}``"
        rows.append([label, edge, str(len(group["pins"])), ", ".join(sorted(group["directions"])),
                     ", ".join(sorted(group["layers"])),
                     f"{min(group['places']):,.2f}" if len(group["places"]) == 1 else
                     f"{min(group['places']):,.2f} to {max(group['places']):,.2f}"])
    counts = {}
    for (edge, _), group in groups.items():
        counts[edge] = counts.get(edge, 0) + len(group["pins"])
    summary = ", ".join(f"{counts[edge]} on the {edge} edge" for edge in sorted(counts, key=order.get))
    return paragraph(f"The block is {width:,.2f} x {height:,.2f} um with {sum(counts.values())} signal pins, "
                     f"{summary}. Positions are along the edge in um, x from the west edge and y from the south "
                     "edge.") + \
        table(["Pins", "Edge", "Count", "Dir", "Layer", "Position (um)"], rows)


def clock_report(corner):
    rows = {}
    clock = None
    for line in read_lines("reports", f"clock_targets_{corner}.rpt"):
        block = re.match(r"^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s", line)
        region = re.match(r"^\s+(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", line)
        if block:
            clock = block.group(1)
            fields = block.groups()[1:]
        elif region and clock:
            fields = region.groups()
        else:
            continue
        rows[(clock, fields[0])] = (int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    if not rows:
        raise Unread(f"no clock row in clock_targets_{corner}.rpt")
    return rows


def port_table(mode, corner):
    return {row["group"]: row for row in read_tsv("reports", f"ports_{mode}_{corner}.tsv")}


def clocks():
    slow, fast = clock_report("slow"), clock_report("fast")
    if slow.keys() != fast.keys():
        raise Unread("the clock reports of the two corners hold other rows")

    def cells(key):
        sinks, srams, low, high, skew = slow[key]
        _, _, fast_low, fast_high, fast_skew = fast[key]
        return [f"{sinks:,}" + (f" and {srams} SRAMs" if srams else ""), f"{low:.3f} to {high:.3f}", f"{skew:.3f}",
                f"{fast_low:.3f} to {fast_high:.3f}", f"{fast_skew:.3f}"]

    rows = [["``core_clk``, block"] + cells(("core_clk", "block"))]
    for key in sorted(slow):
        if key[0] == "core_clk" and key[1] != "block":
            rows.append([f"``core_clk``, {'top' if key[1] == 'top' else '``' + key[1] + '``'}"] + cells(key))
    rows.append(["``axi_clk``"] + cells(("axi_clk", "block")))
    lanes = [key for key in slow if key[0].endswith("_byte_clk")]
    if len(lanes) != 16:
        raise Unread(f"{len(lanes)} byte clocks in the clock report, not 16")

    def spread(report):
        return (min(report[key][2] for key in lanes), max(report[key][3] for key in lanes),
                max(report[key][4] for key in lanes))

    low, high, skew = spread(slow)
    fast_low, fast_high, fast_skew = spread(fast)
    rows.append(["16 byte clocks, each in one lane", f"{slow[lanes[0]][0]} each", f"{low:.3f} to {high:.3f}",
                 f"{skew:.3f} at most", f"{fast_low:.3f} to {fast_high:.3f}", f"{fast_skew:.3f} at most"])
    lines = table(["Clock, sinks", "Sinks", "Slow insertion (ns)", "Slow skew", "Fast insertion (ns)", "Fast skew"], rows)

    dsp = []
    for corner in ("slow", "fast"):
        found = port_table("func", corner)
        inputs, outputs, reference = found.get("dsp_in"), found.get("dsp_out"), found.get("reference:core_clk")
        if not inputs or not outputs or not reference:
            raise Unread(f"no DSP or core_clk reference row in ports_func_{corner}.tsv")
        low = min(float(inputs["latency_min_ns"]), float(outputs["latency_min_ns"]))
        high = max(float(inputs["latency_max_ns"]), float(outputs["latency_max_ns"]))
        dsp.append([corner, f"{int(inputs['registers']) + int(outputs['registers'])}", f"{low:.3f} to {high:.3f}",
                    f"{float(reference['latency_min_ns']):.3f}"])
    return lines + [""] + paragraph("The registers behind the DSP read port pins, which the DSP subsystem balances "
                                    "to:") + \
        table(["Corner", "Registers", "core_clk insertion (ns)", "Port budget reference (ns)"], dsp)


BUDGETS = {
    "ppi_in": "1.0 to 3.5 ns after the lane's byte clock at the pin",
    "phy_out": "output delay 3.0 ns on ``core_clk``",
    "dsp_in": "input delay 3.0 ns on ``core_clk``",
    "dsp_out": "output delay 3.3 ns on ``core_clk``",
    "axi_in": "input delay 5.3 ns on ``axi_clk``",
    "axi_out": "output delay 5.3 ns on ``axi_clk``",
    "resets": "asynchronous, 3.0 ns bound to the synchronizers",
    "scan_in": "20% of the ``core_clk`` period",
    "scan_out": "20% of the ``core_clk`` period",
}


def ports():
    tables = {(mode, corner): port_table(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}
    rows = []
    for group, budget in BUDGETS.items():
        row = [f"``{group}``", budget]
        for key in (("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")):
            found = tables[key].get(group)
            if found is None:
                raise Unread(f"no row {group} in ports_{key[0]}_{key[1]}.tsv")
            row.append(f"{found['setup_ns']} / {found['hold_ns']}")
        rows.append(row)
    ports_count = sum(int(tables[("func", "slow")][group]["ports"]) for group in BUDGETS)
    return paragraph(f"{ports_count} data ports in {len(BUDGETS)} groups. Slack is setup / hold in ns, and none "
                     "means that no path of that kind starts or ends at the group in that mode.") + \
        table(["Group", "Budget (functional mode)", "func, slow", "func, fast", "shift, slow", "shift, fast"], rows)


def scan():
    chains = {}
    for level in ("csirx_port", "evreux_csirx"):
        for line in read_lines("reports", f"scan_chains_{level}.txt"):
            found = re.match(r"chain (\d+) length (\d+) trees (\S+)$", line)
            if not found:
                raise Unread(f"unread scan chain line in scan_chains_{level}.txt: {line}")
            chains.setdefault(level, {})[int(found.group(1))] = int(found.group(2))
    latches = {}
    for level in ("csirx_port", "evreux_csirx"):
        for line in read_lines(level, f"{level}.v"):
            found = re.match(r"\s*sg13g2_dllrq_1\s+scan_lockup_(\d+)_\d+\s", line)
            if found:
                latches.setdefault(level, {}).setdefault(int(found.group(1)), 0)
                latches[level][int(found.group(1))] += 1
    if "evreux_csirx/evreux_csirx.shift.final.sdc" in manifest["file"]:
        sdc = "\n".join(read_lines("evreux_csirx", "evreux_csirx.shift.final.sdc"))
        period = re.search(r"^create_clock -name scan_clk -period ([\d.]+) ", sdc, re.M)
    else:
        sdc = "\n".join(read_lines("evreux_csirx", "evreux_csirx.shift.sdc"))
        period = re.search(r"^set scan_period ([\d.]+)$", sdc, re.M)
    if not period:
        raise Unread("no scan_clk period in the shift constraints")
    period = float(period.group(1))
    if sorted(chains["csirx_port"]) != sorted(chains["evreux_csirx"]):
        raise Unread("the two levels have other chains")
    rows = []
    for index in sorted(chains["evreux_csirx"]):
        port = chains["csirx_port"][index]
        top = chains["evreux_csirx"][index]
        port_latches = latches.get("csirx_port", {}).get(index, 0)
        top_latches = latches.get("evreux_csirx", {}).get(index, 0)
        rows.append([f"``scan_in[{index}]`` to ``scan_out[{index}]``", f"{port:,}", f"{top:,}", f"{4 * port + top:,}",
                     f"{4 * port_latches + top_latches}"])
    return paragraph(f"Shift clock ``scan_clk`` {period:g} ns ({1000 / period:g} MHz). Each chain runs through chain "
                     "``i`` of ``u_port0`` to ``u_port3`` in that order and then through the top's own registers.") + \
        table(["Chain", "Stages in a partition", "Stages in the top", "Stages in all", "Lockup latches"], rows)


def power():
    lef = "\n".join(read_lines("evreux_csirx", "evreux_csirx.lef"))
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    rows = []
    for net in ("VDD", "VSS"):
        body = re.search(rf"^  PIN {net}\n(.*?)^  END {net}$", lef, re.S | re.M)
        if not body:
            raise Unread(f"no pin {net} in the block LEF")
        for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s+RECT\s+[-\d. ]+ ;)+)", body.group(1)):
            boxes = [tuple(map(float, rect.split())) for rect in re.findall(r"RECT\s+([-\d. ]+) ;", rects)]
            thickness = sorted({round(box[3] - box[1], 3) for box in boxes})
            starts = sorted(box[1] for box in boxes)
            pitches = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
            spans = sorted({(box[0], box[2]) for box in boxes})
            rows.append([net, layer, str(len(boxes)), ", ".join(f"{value:g}" for value in thickness),
                         ", ".join(f"{pitch:g}" for pitch in pitches),
                         "; ".join(f"{left:g} to {right:g}" for left, right in spans), f"{starts[0]:g} to {starts[-1]:g}"])
    lines = table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "x (um)", "y of the lowest and highest (um)"],
                  rows)

    obstructions = re.search(r"^  OBS\n(.*?)^  END$", lef, re.S | re.M)
    covered = []
    for layer, rects in re.findall(r"LAYER (\S+) ;((?:\s+RECT\s+[-\d. ]+ ;)+)", obstructions.group(1) if obstructions else ""):
        area = sum((box[2] - box[0]) * (box[3] - box[1])
                   for box in (tuple(map(float, rect.split())) for rect in re.findall(r"RECT\s+([-\d. ]+) ;", rects)))
        covered.append((layer, area / (width * height)))
    whole = [layer for layer, share in covered if share >= 0.999]
    partial = [f"{layer} ({100 * share:.0f}%)" for layer, share in covered if share < 0.999]
    lines += [""] + paragraph(f"The abstract obstructs {', '.join(whole) or 'no layer'} over the whole outline"
                              f"{', and ' + ', '.join(partial) + ' in part' if partial else ''}.")

    drops = []
    total = {"VDD": 0.0, "VSS": 0.0}
    complete = True
    for level, name in (("csirx_port", "partition"), ("evreux_csirx", "top")):
        report, reason = signoff_report(level)
        if report is None:
            drops.append([name, reason, "", "", ""])
            complete = False
            continue
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        values = []
        for rail in ("VDD", "VSS"):
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", items.get(f"drop/{rail}", ""))
            if not found:
                raise Unread(f"no drop/{rail} figure in the {level} sign-off report")
            values.append(f"{float(found.group(1)):.3f}% ({found.group(3)} mV)")
            total[rail] += float(found.group(1))
        fed = [re.search(r"over its (\d+) pin shapes on (\w+)", note) for note in report["checks"]["ir"].get("notes", [])]
        fed = sorted({f"{found.group(1)} {found.group(2)} shapes" for found in fed if found})
        drops.append([name, *values, ", ".join(fed) or "not stated", report["verdict"]])
    if complete:
        drops.append(["block, both levels", f"{total['VDD']:.3f}%", f"{total['VSS']:.3f}%", "", ""])
    return lines + table(["Level", "VDD drop", "VSS drop", "Ideal supplies on each net", "Sign-off verdict"], drops)


def gray():
    corners = {}
    for corner in ("slow", "fast"):
        rows = read_tsv("reports", f"gray_bus_{corner}.tsv")
        if len(rows) != GRAY_BUSES:
            raise Unread(f"gray_bus_{corner}.tsv holds {len(rows)} buses, not {GRAY_BUSES}")
        corners[corner] = {(row["copy"], row["lane"], row["bus"]): row for row in rows}
    if corners["slow"].keys() != corners["fast"].keys():
        raise Unread("the Gray-bus tables of the two corners name other buses")
    rows = []
    misses = 0
    worst = {}
    for key in sorted(corners["slow"], key=lambda key: (key[0], int(key[1]), key[2])):
        copy, lane, bus = key
        row = [f"``{copy}``", lane, bus, f"``{corners['slow'][key]['clock']}``"]
        result = "pass"
        for corner in ("slow", "fast"):
            delay = float(corners[corner][key]["delay_ns"])
            skew = float(corners[corner][key]["skew_ns"])
            row += [f"{delay:.3f}", f"{skew:.3f}"]
            if delay > GRAY_MAX_DELAY or skew > GRAY_MAX_SKEW:
                result = "FAIL"
            worst[corner] = (max(worst.get(corner, (0, 0))[0], delay), max(worst.get(corner, (0, 0))[1], skew))
        misses += result == "FAIL"
        rows.append(row + [result])
    summary = (f"{len(rows)} buses, {misses} over a limit. Worst delay and skew {worst['slow'][0]:.3f} and "
               f"{worst['slow'][1]:.3f} ns at the slow corner, {worst['fast'][0]:.3f} and {worst['fast'][1]:.3f} ns "
               f"at the fast corner, against {GRAY_MAX_DELAY} and {GRAY_MAX_SKEW} ns.")
    title = "Gray pointer buses"
    header = [title, "=" * len(title), ""]
    header += paragraph(f"This file is generated by ``{GENERATOR}`` from the reports of ``make handoff`` at commit "
                        f"{short} ({tree}). Edit the generator, not this file. The block GDS of that run has sha256 "
                        f"``{source_digest('evreux_csirx', '6_final.gds')[:16]}``.")
    header += paragraph("Every write and read pointer bus of the 16 lane buffers in the four partitions is timed flat "
                        "on the routed block in the functional mode, each corner on the SPEF of both levels from the "
                        "hand-off (``evreux_csirx_CORNER.spef`` and ``csirx_port_CORNER.spef``). The delay is the late "
                        "datapath of the worst bit from the launch register's clock pin to the first synchronizer "
                        "stage, clock latency excluded. The skew is the spread of the late arrivals of both edges of "
                        "the five bits at the first stages, counted from the launching clock's edge at the block pin. "
                        "The limits are the specification's (Targets).")
    header += paragraph(summary)
    return header + table(["Copy", "Lane", "Bus", "Launch clock", "Slow delay (ns)", "Slow skew (ns)",
                                "Fast delay (ns)", "Fast skew (ns)", "Result"], rows) + [""]


TABLES = {"handoff": provenance, "signoff": signoff, "pins": pins, "clocks": clocks, "ports": ports, "scan": scan, "power": power}


def fill(document):
    with open(document) as reader:
        text = reader.read()
    names = re.findall(r"^\.\. table (\w+), generated by \S+$", text, re.M)
    if not names:
        raise Unread(f"{document} has no generated table")
    for name in names:
        if name not in TABLES:
            raise Unread(f"{document} asks for an unknown table {name}")
        pattern = re.compile(rf"(^\.\. table {name}, generated by \S+\n)(.*?)(^\.\. end of table {name}$)", re.S | re.M)
        if not pattern.search(text):
            raise Unread(f"{document} opens table {name} without closing it")
        content = TABLES[name]()
        while content and not content[-1]:
            content.pop()
        body = "\n".join(["", *content, ""]) + "\n"
        text = pattern.sub(lambda found: found.group(1) + body + found.group(3), text)
    with open(document, "w") as writer:
        writer.write(text)
    return names


try:
    if args.gray:
        text = "\n".join(gray())
        with open(args.gray, "w") as writer:
            writer.write(text)
        print(f"handoff_tables: {args.gray}")
    if args.doc:
        print(f"handoff_tables: {args.doc}, tables {' '.join(fill(args.doc))}")
except Unread as error:
    print(f"FAIL {error}")
    sys.exit(1)
if not args.gray and not args.doc:
    print("FAIL nothing to write: give --gray or --doc")
    sys.exit(1)
