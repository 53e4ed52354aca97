#!/usr/bin/env python3
"""Prints what one layout stage runs, for its content stamp.

That is the stage's rule in flow/flow.mk, the definitions in flow.mk, corners.mk and tools/tools.mk
of every variable and function that the rule uses (followed through their own uses), one section
of the level's configuration, and every flow script named in any of these, followed through the
scripts that those scripts source.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MAKEFILES = [ROOT / "flow" / "flow.mk", ROOT / "flow" / "corners.mk", ROOT / "tools" / "tools.mk"]
SCRIPTS = ROOT / "flow" / "scripts"
REFERENCE = re.compile(r"\$\((?:call |value )?([A-Za-z_][A-Za-z0-9_]*)")
SCRIPT_NAME = re.compile(r"[A-Za-z0-9_]+\.(?:tcl|sh|py)")


def fail(message):
    print(f"stage_inputs: {message}", file=sys.stderr)
    sys.exit(1)


def logical_lines(text):
    lines = []
    pending = ""
    for line in text.splitlines():
        pending += line + "\n"
        if not line.endswith("\\"):
            lines.append(pending)
            pending = ""
    if pending:
        lines.append(pending)
    return lines


def definitions(text):
    """Maps each variable or define name to its text."""
    found = {}
    lines = logical_lines(text)
    index = 0
    while index < len(lines):
        line = lines[index]
        define = re.match(r"define\s+([A-Za-z_][A-Za-z0-9_]*)", line)
        if define:
            block = [line]
            while index + 1 < len(lines) and not lines[index].startswith("endef"):
                index += 1
                block.append(lines[index])
            found.setdefault(define.group(1), []).append("".join(block))
        else:
            assignment = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|\+=|=)", line)
            if assignment and not line.startswith("\t"):
                found.setdefault(assignment.group(1), []).append(line)
        index += 1
    return found


def rule_text(text, key):
    lines = text.splitlines()
    for start, line in enumerate(lines):
        if line.startswith("$" + key + ":"):
            end = start
            while end < len(lines) and lines[end].strip():
                end += 1
            return "\n".join(lines[start:end]) + "\n"
    fail(f"no rule ${key} in flow/flow.mk")


def config_section(path, first, following):
    lines = path.read_text().splitlines()
    try:
        start = lines.index(f"# {first}")
    except ValueError:
        fail(f"no section {first} in {path}")
    end = len(lines)
    if following:
        try:
            end = lines.index(f"# {following}", start + 1)
        except ValueError:
            fail(f"no section {following} in {path}")
    return "\n".join(lines[start:end]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rule", help="the rule's target as flow.mk writes it, without the dollar sign")
    parser.add_argument("config")
    parser.add_argument("first", help="heading of the first configuration section")
    parser.add_argument("following", nargs="?", default="", help="heading after the last section")
    arguments = parser.parse_args()

    flow_text = MAKEFILES[0].read_text()
    known = {}
    for makefile in MAKEFILES:
        for name, texts in definitions(makefile.read_text()).items():
            known.setdefault(name, []).extend(texts)

    # RULE AND DEFINITIONS
    rule = rule_text(flow_text, arguments.rule)
    parts = [rule]
    queue = REFERENCE.findall(rule)
    used = set()
    while queue:
        name = queue.pop(0)
        if name in used or name not in known:
            continue
        used.add(name)
        for text in known[name]:
            parts.append(text)
            queue.extend(REFERENCE.findall(text))

    # CONFIGURATION
    section = config_section(ROOT / arguments.config, arguments.first, arguments.following)
    parts.append(section)

    # SCRIPTS
    queue = SCRIPT_NAME.findall("".join(parts))
    seen = set()
    scripts = []
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        path = SCRIPTS / name
        if path.is_file():
            scripts.append(path)
            queue.extend(SCRIPT_NAME.findall(path.read_text()))
    for path in sorted(scripts):
        parts.append(f"# {path.relative_to(ROOT)}\n")
        parts.append(path.read_text())

    sys.stdout.write("".join(parts))


if __name__ == "__main__":
    main()
