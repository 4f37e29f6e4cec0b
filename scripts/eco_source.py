#!/usr/bin/env python3
"""Copy rtl/ and tb/ under a build folder, apply patches there in the order
given, and write a design file that names the patched copies, with the clock
periods and constraints of a speed grade where one is given."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design file")
    parser.add_argument("--source", required=True, help="folder of the patched copy, emptied first")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="period and target of a clock port in the design file, in ns")
    parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints in the design file")
    parser.add_argument("patches", nargs="+", help="unified diffs against the project's root (a/ and b/ prefixes)")
    args = parser.parse_args()

    source = Path(args.source)
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, source / folder)

    for patch in args.patches:
        changed = set()
        text = Path(patch).read_text()
        for line in text.splitlines():
            if line.startswith("+++ "):
                changed.add(line.split()[1].split("/", 1)[1])
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(source), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stdout + result.stderr, end="")
            sys.exit(f"ECO SOURCE FAIL: {patch} does not apply exactly to the frozen sources")
        print(f"applied {patch}: {', '.join(sorted(changed))}")

    design = json.loads(Path(args.design).read_text())

    for entry in args.period:
        port, _, value = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"ECO SOURCE FAIL: the design file has no clock {port} for --period {entry}")
        try:
            period = float(value)
        except ValueError:
            sys.exit(f"ECO SOURCE FAIL: --period {entry} gives no period in ns")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    def moved(path):
        return str(source / path) if path.split("/", 1)[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    (source / "design.json").write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
