import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TOKEN = re.compile(r'pin\("([^"]+)"\)\s*\{|timing\(\)\s*\{|related_pin\s*:\s*"([^"]+)"|timing_type\s*:\s*(\w+)|'
                   r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\(([^;]*)\);')


def arcs(path):
    """Maps (pin, related pin, timing type, table) to the first and the largest value of the table."""
    with open(path) as reader:
        text = reader.read()
    found = {}
    pin = related = kind = None
    for match in TOKEN.finditer(text):
        if match.group(1):
            pin = match.group(1)
        elif match.group(0).startswith("timing("):
            related = kind = None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        elif pin is not None and kind is not None:
            values = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(5))]
            if not values:
                raise ValueError(f"{path}: empty table {match.group(4)} on {pin}")
            found[(pin, related or "-", kind, match.group(4))] = (values[0], max(values))
    if not found:
        raise ValueError(f"{path}: no timing table")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the timing tables of two views of one block.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--pin", action="append", default=[], help="pin whose arcs are listed")
    arguments = parser.parse_args()
    try:
        before = arcs(arguments.before)
        after = arcs(arguments.after)
    except (OSError, ValueError) as error:
        print(f"liberty_arcs: {error}", file=sys.stderr)
        return 1
    if before.keys() != after.keys():
        print(f"liberty_arcs: the views hold different arcs ({len(before)} and {len(after)})", file=sys.stderr)
        return 1

    # LARGEST CHANGE BY TIMING TYPE
    print("timing_type table arcs largest_change_ns pin related_pin worst_before_ns worst_after_ns")
    kinds = sorted({(key[2], key[3]) for key in before})
    for kind, table in kinds:
        keys = [key for key in before if key[2:] == (kind, table)]
        key = max(keys, key=lambda key: abs(after[key][1] - before[key][1]))
        worst_before = max(before[key][1] for key in keys)
        worst_after = max(after[key][1] for key in keys)
        print(f"{kind} {table} {len(keys)} {after[key][1] - before[key][1]:+.4f} {key[0]} {key[1]} "
              f"{worst_before:.4f} {worst_after:.4f}")

    # LISTED PINS
    for pin in arguments.pin:
        keys = sorted(key for key in before if key[0] == pin)
        if not keys:
            print(f"liberty_arcs: no arc on {pin}", file=sys.stderr)
            return 1
        for key in keys:
            print(f"{pin} {key[1]} {key[2]} {key[3]} first {before[key][0]:.4f} {after[key][0]:.4f} "
                  f"largest {before[key][1]:.4f} {after[key][1]:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
