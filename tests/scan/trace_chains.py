#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in[i] to scan_out[i].

usage: trace_chains.py TOP NETLIST [NETLIST ...]
"""
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"sg13g2_df")
LATCHES = re.compile(r"sg13g2_dl[lh]")
RESET_REGISTERS = re.compile(r"reset")
SYNCHRONIZER_FIRST = re.compile(r"meta_q|_sync\.stage_q\[0\]")
SPARES = re.compile(r"spare_\d+_\d+")

# NETLIST READER
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;", re.M)
ASSIGNMENT = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
TERM = re.compile(r"\\\S+(?:\s*\[\d+\])?|[^\s,{}]+")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        for direction, msb, lsb, port in DECLARATION.findall(body):
            port = clean(port)
            self.directions[port] = direction
            self.widths[port] = (int(msb), int(lsb)) if msb else None
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins.strip()):
                connections[pin] = net
            self.instances.append((cell, clean(instance), connections))
        for target, source in ASSIGNMENT.findall(body):
            self.instances.append(("assign", f"assign {clean(target)}", {"A": source, "X": target}))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, _, body in MODULE.findall(text):
            modules[clean(name)] = Module(clean(name), body)
    return modules


def bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [clean(term) for term in TERM.findall(text[1:-1])]
    return [clean(text)] if text else []


# NET GRAPH
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.flops = {}
        for cell, instance, connections in module.instances:
            if SCAN_FLOPS.match(cell) or PLAIN_FLOPS.match(cell) or LATCHES.match(cell):
                self.flops[instance] = cell
            if cell in modules:
                child = modules[cell]
                for pin, text in connections.items():
                    if child.directions.get(pin) != "input":
                        continue
                    nets = bits(text)
                    msb, lsb = child.widths[pin] or (0, 0)
                    for offset, net in enumerate(nets):
                        index = msb - offset if msb >= lsb else msb + offset
                        self.add(net, cell, instance, pin, index)
                continue
            for pin, text in connections.items():
                if pin in ("A", "D", "SCD"):
                    self.add(clean(text), cell, instance, pin, None)
        self.outputs = {}
        for cell, instance, connections in module.instances:
            self.outputs[instance] = connections

    def add(self, net, cell, instance, pin, index):
        self.loads.setdefault(net, []).append((cell, instance, pin, index))

    def output(self, instance, pin, child=None, index=None):
        nets = bits(self.outputs[instance].get(pin, ""))
        if child is None:
            return nets[0] if nets else ""
        msb, lsb = child.widths[pin] or (0, 0)
        offset = msb - index if msb >= lsb else index - msb
        return nets[offset] if 0 <= offset < len(nets) else ""


def chain_sinks(graph, net, modules):
    """Next shift elements reached from a net through buffers and inverters, with polarity."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, instance, pin, index in graph.loads.get(net, []):
            if cell in modules:
                if pin == "scan_in":
                    found.append((cell, instance, pin, index, inverted))
            elif pin == "A" and (BUFFERS.match(cell) or cell == "assign"):
                pending.append((graph.output(instance, "X"), inverted))
            elif pin == "A" and INVERTERS.match(cell):
                pending.append((graph.output(instance, "Y"), not inverted))
            elif pin == "SCD" and SCAN_FLOPS.match(cell):
                found.append((cell, instance, pin, index, inverted))
            elif pin == "D" and (PLAIN_FLOPS.match(cell) or LATCHES.match(cell)):
                found.append((cell, instance, pin, index, inverted))
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", "scan_out", "scan_out", int(port.group(1)), inverted))
    return found


# TRACE
def trace(name, modules, traced):
    module = modules[name]
    graph = Graph(module, modules)
    lo, hi = sorted(module.widths["scan_in"])
    chains = {}
    visited = {}
    for chain in range(lo, hi + 1):
        cells = []
        net = f"scan_in[{chain}]"
        while True:
            sinks = chain_sinks(graph, net, modules)
            if len(sinks) != 1:
                where = cells[-1][0] if cells else "scan_in"
                names = ", ".join(sink[1] for sink in sinks) or "nothing"
                raise SystemExit(f"{name} chain {chain}: after {len(cells)} stages at {where}, net {net} reaches {names}")
            cell, instance, pin, index, inverted = sinks[0]
            if inverted:
                raise SystemExit(f"{name} chain {chain}: inverted on the way to {instance}")
            if cell == "port":
                if index != chain:
                    raise SystemExit(f"{name} chain {chain}: ends on scan_out[{index}]")
                break
            if cell in modules:
                if cell not in traced:
                    traced[cell] = trace(cell, modules, traced)
                inner = traced[cell][index]
                cells.extend((f"{instance}.{inner_name}", inner_cell) for inner_name, inner_cell in inner)
                net = graph.output(instance, "scan_out", modules[cell], index)
                continue
            if instance in visited:
                raise SystemExit(f"{name} chain {chain}: {instance} already on chain {visited[instance]}")
            visited[instance] = chain
            if not LATCHES.match(cell):
                cells.append((instance, cell))
            net = graph.output(instance, "Q")
        chains[chain] = cells
    # Spare flops stay off the chains until an ECO takes them.
    missing = sorted(flop for flop in set(graph.flops) - set(visited) if not SPARES.fullmatch(flop))
    if missing:
        raise SystemExit(f"{name}: {len(missing)} registers on no chain, such as {missing[0]}")
    return chains


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    top = sys.argv[1]
    modules = read_modules(sys.argv[2:])
    if top not in modules:
        raise SystemExit(f"no module {top} in {' '.join(sys.argv[2:])}")
    chains = trace(top, modules, {})
    for chain, cells in chains.items():
        print(f"chain {chain} length {len(cells)} last {cells[-1][0]}")
        if SYNCHRONIZER_FIRST.search(cells[-1][0]):
            print(f"chain {chain} ends on a synchronizer's first stage")
    for chain, cells in chains.items():
        for position, (instance, _) in enumerate(cells):
            if RESET_REGISTERS.search(instance):
                print(f"reset register chain {chain} stage {position} {instance}")


if __name__ == "__main__":
    main()
