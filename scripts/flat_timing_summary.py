#!/usr/bin/env python3
"""Collect the flat timing runs of every mode and corner into one table."""

import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d)"
HEADING = re.compile(r"^flat timing of ldpc_top, (\w+), (\w+) corner \((\w+)\), slack in ps$")
PERIOD = re.compile(r"^  core_clk period +" + NUMBER + r"$")
ROW = re.compile(r"^(setup|hold) +" + NUMBER + " +" + NUMBER + " +" + NUMBER + " +" + NUMBER + "$")
BOUNDARY = re.compile(r"^boundary (setup|hold) +" + NUMBER + r" (\S+) to (\S+)$")
VERDICT = re.compile(r"^FLAT TIMING (PASS|FAIL) (\w+) (\w+)$")
UNANNOTATED = re.compile(r"^unannotated (\S+) +(\d+) +(\d+) +(\d+)$")
BOUNDARY_PORTS = re.compile(r"^boundary (\d+) engine ports joining cells on both sides$")
EXCLUDED = re.compile(r"^excluded (\d+) drivers without parasitics that load nothing ")


def read_run(path):
    """The figures of one run's report, or the reason it cannot be read."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        return None, f"{path} cannot be read ({error.strerror})"
    if not lines or not HEADING.match(lines[0]):
        return None, f"{path} has no heading"
    mode, corner, _ = HEADING.match(lines[0]).groups()
    run = {"mode": mode, "corner": corner, "worst": {}, "boundary": {}, "unannotated": {}}
    for line in lines[1:]:
        if line.startswith(("Found ", "max_delay", "min_delay", "Startpoint")):
            break
        if match := PERIOD.match(line):
            run["period"] = float(match.group(1))
        elif match := ROW.match(line):
            run["worst"][match.group(1)] = float(match.group(2))
        elif match := BOUNDARY.match(line):
            check, slack, startpoint, endpoint = match.groups()
            run["boundary"][check] = (float(slack), startpoint, endpoint)
        elif match := VERDICT.match(line):
            run["verdict"] = match.groups()
        elif match := UNANNOTATED.match(line):
            run["unannotated"][match.group(1)] = tuple(int(count) for count in match.groups()[1:])
        elif match := BOUNDARY_PORTS.match(line):
            run["boundary ports"] = int(match.group(1))
        elif match := EXCLUDED.match(line):
            run["excluded"] = int(match.group(1))
    missing = [name for name in ("period", "verdict", "boundary ports", "excluded") if name not in run]
    if not run["unannotated"]:
        missing.append("unannotated drivers")
    missing += [f"{check} {kind}" for kind in ("worst", "boundary") for check in ("setup", "hold")
                if check not in run[kind]]
    if missing:
        return None, f"{path} has no {', '.join(missing)}"
    if run["verdict"][1:] != (mode, corner):
        return None, f"{path} ends on the verdict of {' '.join(run['verdict'][1:])}, not of {mode} {corner}"
    if run["excluded"] != sum(open + unloaded for open, unloaded, _ in run["unannotated"].values()):
        return None, f"{path} excludes {run['excluded']} drivers, not the sum of its levels"
    return run, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="table to write")
    parser.add_argument("reports", nargs="+", help="report of each run")
    args = parser.parse_args()

    runs = []
    failures = []
    for path in args.reports:
        run, problem = read_run(path)
        if problem:
            failures.append(f"FAIL {problem}")
        else:
            runs.append(run)

    lines = ["flat timing of ldpc_top, slack in ps",
             f"{'mode':<6} {'corner':<6} {'core_clk':>9} {'setup':>8} {'hold':>8} {'excluded':>9} {'loaded':>7}"]
    for run in runs:
        loaded = sum(counts[2] for counts in run["unannotated"].values())
        lines.append(f"{run['mode']:<6} {run['corner']:<6} {run['period']:9.1f} "
                     f"{run['worst']['setup']:8.1f} {run['worst']['hold']:8.1f} {run['excluded']:9d} {loaded:7d}")
    lines.append("excluded counts the unannotated drivers that load nothing, loaded the nets with a load "
                 "and without parasitics")
    lines.append("worst paths across the engine boundary")
    lines.append(f"{'mode':<6} {'corner':<6} {'check':<6} {'slack':>8}  startpoint to endpoint")
    for run in runs:
        for check in ("setup", "hold"):
            slack, startpoint, endpoint = run["boundary"][check]
            lines.append(f"{run['mode']:<6} {run['corner']:<6} {check:<6} {slack:8.1f}  {startpoint} to {endpoint}")

    for run in runs:
        loaded = sum(counts[2] for counts in run["unannotated"].values())
        if loaded:
            failures.append(f"FAIL {loaded} nets with a load lack parasitics in {run['mode']} "
                            f"at the {run['corner']} corner")
        for check in ("setup", "hold"):
            if run["worst"][check] < 0:
                failures.append(f"FAIL {check} slack {run['worst'][check]:.1f} ps in {run['mode']} "
                                f"at the {run['corner']} corner")
        if run["verdict"][0] != "PASS":
            failures.append(f"FAIL the {run['mode']} run at the {run['corner']} corner")
    lines += failures
    lines.append(f"FLAT TIMING {'FAIL' if failures else 'PASS'}")

    with open(args.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
