#!/usr/bin/env python3
"""Writes the design JSON of the ECO: the frozen design's, with each file that a patch changes
read from the patched copies, and the patched testbench's own checks added to one of its runs."""
import argparse
import json
import re
import sys
from pathlib import Path


def patched_files(patches):
    names = []
    for patch in patches:
        found = re.findall(r"^\+\+\+ b/(\S+)", Path(patch).read_text(), re.M)
        if not found:
            sys.exit(f"eco_design: {patch} changes no file")
        names += found
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("sources", help="folder that holds the patched copies")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--extend", nargs=2, action="append", default=[], metavar=("RUN", "ARGUMENTS"),
                        help="plusargs added to a bench run")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    changed = patched_files(args.patches)
    listed = design["files"] + design["bench"]["files"]
    for name in changed:
        if name not in listed:
            sys.exit(f"eco_design: {name} is patched but not in {args.design}")
        if not (Path(args.sources) / name).is_file():
            sys.exit(f"eco_design: no patched copy of {name} in {args.sources}")
    moved = lambda name: str(Path(args.sources) / name) if name in changed else name
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    runs = design["bench"]["plusargs"]
    for run, arguments in args.extend:
        if run not in runs:
            sys.exit(f"eco_design: {run} is not a bench run")
        runs[runs.index(run)] = f"{run} {arguments}"
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
