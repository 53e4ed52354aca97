import argparse
import os
import sys


def scale_value(text, factor):
    # A value may be one number or a min:typ:max triplet. At a factor of 1 the text stays as
    # written, so that the typical corner keeps every digit of the extraction.
    parts = [float(part) for part in text.split(":")]
    if factor == 1.0:
        return text
    return ":".join(f"{part * factor:.6g}" for part in parts)


def scale(source, target, factor, note):
    sections = {"*CONN": "conn", "*CAP": "cap", "*RES": "res", "*END": None}
    unit_seen = False
    nets = 0
    caps = 0
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            words = line.split()
            if number == 1:
                if not line.startswith("*SPEF"):
                    raise ValueError(f"{source}: not a SPEF file")
                writer.write(line)
                writer.write(f"// {note}\n")
                continue
            if number == 2 and line.startswith("//"):
                raise ValueError(f"{source}: already scaled ({line[2:].strip()})")
            if words and words[0] == "*C_UNIT":
                if words[1:] != ["1", "PF"]:
                    raise ValueError(f"{source}:{number}: capacitance unit {' '.join(words[1:])}, not 1 PF")
                unit_seen = True
            elif words and words[0] == "*D_NET":
                if len(words) != 3:
                    raise ValueError(f"{source}:{number}: unread net header: {line.strip()}")
                line = f"*D_NET {words[1]} {scale_value(words[2], factor)}\n"
                nets += 1
                section = None
            elif words and words[0] in sections:
                section = sections[words[0]]
            elif section == "cap" and words:
                if len(words) not in (3, 4) or not words[0].isdigit():
                    raise ValueError(f"{source}:{number}: unread capacitance line: {line.strip()}")
                line = " ".join(words[:-1] + [scale_value(words[-1], factor)]) + "\n"
                caps += 1
            writer.write(line)
    if not unit_seen or nets == 0:
        raise ValueError(f"{source}: no *C_UNIT line or no net")
    return nets, caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--note", required=True, help="comment written below the SPEF line")
    arguments = parser.parse_args()
    try:
        nets, caps = scale(arguments.source, arguments.target, arguments.factor, arguments.note)
    except (OSError, ValueError) as error:
        print(f"spef_scale: {error}", file=sys.stderr)
        if os.path.exists(arguments.target) and os.path.abspath(arguments.target) != os.path.abspath(arguments.source):
            os.remove(arguments.target)
        return 1
    print(f"spef_scale: {arguments.target}, {nets} nets, {caps} capacitances times {arguments.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
