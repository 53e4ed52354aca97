import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=NET")
args = parser.parse_args()


def closing(text, open_at):
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"unbalanced parentheses after offset {open_at}")


text = open(args.netlist).read()
start = re.search(rf"^module\s+{re.escape(args.top)}\s*\(", text, re.M)
if not start:
    sys.exit(f"no module {args.top} in {args.netlist}")
end = text.find("\nendmodule", start.start())
body = text[start.start():end]

# PORTS TAKEN OFF
# The output stays as a wire, so that its drivers and loads keep their connections.
for port in args.drop_output:
    header_open = body.index("(")
    header_close = closing(body, header_open)
    names = [name.strip() for name in body[header_open + 1:header_close].split(",")]
    if port not in names:
        sys.exit(f"{port} is not a port of {args.top}")
    names.remove(port)
    body = body[:header_open + 1] + ",\n    ".join(names) + body[header_close:]
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\g<2>{port};", body, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    print(f"{args.top}: output {port} made a wire")

# PINS RECONNECTED
for connection in args.connect:
    target, net = connection.split("=", 1)
    instance, pin = target.rsplit(".", 1)
    found = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\(", body, re.M)
    if not found:
        sys.exit(f"no instance {instance} in {args.top}")
    cell_open = found.end() - 1
    cell_close = closing(body, cell_open)
    cell = body[cell_open:cell_close]
    pin_at = re.search(rf"\.{re.escape(pin)}\s*\(", cell)
    if not pin_at:
        sys.exit(f"{instance} has no connection to {pin}")
    pin_close = closing(cell, pin_at.end() - 1)
    print(f"{instance}.{pin}: {' '.join(cell[pin_at.end():pin_close].split())} replaced by {net}")
    cell = cell[:pin_at.end()] + net + cell[pin_close:]
    body = body[:cell_open] + cell + body[cell_close:]

open(args.output, "w").write(text[:start.start()] + body + text[end:])
