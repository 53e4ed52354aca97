#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: delay_copy.py SOURCE COPY PACKAGE DELAY_NS")
source, copy, package, delay = sys.argv[1:5]
text = open(source).read()

# Comments are blanked, not removed, so that offsets in the stripped text match the source.
def blank(match):
    return re.sub(r"[^\n]", " ", match.group(0))

stripped = re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)

header = re.search(r"\bmodule\s+csirx_axi_regs\b.*?\);", stripped, flags=re.S)
if not header:
    sys.exit("delay_copy: no module csirx_axi_regs in " + source)

statements = list(re.finditer(r"\bassign\s+([A-Za-z_]\w*)\s*=\s*([^;]*);", stripped))
covered = {statement.start() for statement in statements}
others = [" ".join(stripped[match.start():stripped.index(";", match.start()) + 1].split())
          for match in re.finditer(r"\bassign\b", stripped) if match.start() not in covered]
names = [statement.group(1) for statement in statements]
if not statements:
    sys.exit("delay_copy: no continuous assignment found in " + source)
missing = [name for name in ("aw_fire", "w_fire", "issue") if name not in names]
if missing:
    sys.exit("delay_copy: no assignment of " + ", ".join(missing) + " in " + source)
if len(set(names)) != len(names):
    sys.exit("delay_copy: a signal is assigned twice in " + source)
for name in names:
    if re.search(r"\b" + name + r"_delayed\b", stripped):
        sys.exit("delay_copy: " + name + "_delayed already exists in " + source)
if re.search(r"\bdelayed_assign\b", stripped):
    sys.exit("delay_copy: delayed_assign already exists in " + source)

# REWRITE
# Each assignment keeps its zero-delay value unless the testbench selects it through
# delayed_assign, so one build covers every variant.
pieces = []
position = 0
for index, statement in enumerate(statements):
    name = statement.group(1)
    expression = " ".join(statement.group(2).split())
    pieces.append(text[position:statement.start()])
    pieces.append(
        f"logic [$bits({name})-1:0] {name}_delayed;\n"
        f"  assign #{delay} {name}_delayed = {expression};\n"
        f"  assign {name} = (delayed_assign == {index}) ? {name}_delayed : ({expression});")
    position = statement.end()
pieces.append(text[position:])
result = "".join(pieces)

end = header.end()
result = (result[:end] + "\n\n  int delayed_assign = -1;  // set by the testbench\n" + result[end:])
open(copy, "w").write(result)

# VARIANT NAMES
with open(package, "w") as out:
    out.write("package axi_reset_race_assigns;\n\n")
    out.write(f"  localparam int COUNT = {len(names)};\n\n")
    out.write("  function automatic string name(int index);\n")
    out.write("    case (index)\n")
    for index, name in enumerate(names):
        out.write(f"      {index}: return \"{name}\";\n")
    out.write("      default: return \"none\";\n")
    out.write("    endcase\n")
    out.write("  endfunction\n\n")
    out.write("endpackage\n")

print(f"delayed copy: {len(names)} assignments ({', '.join(names)})")
for other in others:
    print("delayed copy: not of the form assign NAME = ..., left without delay: " + other)
