#!/usr/bin/env python3
"""Runs the RTL from an unknown state through the shortest resets, and fails on any unknown control output."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = {
    "top": ("design.json", "tests/reset_x_tb.sv", "reset_x_tb"),
    "engine": ("designs/ldpc_engine.json", "tests/reset_x_engine_tb.sv", "reset_x_engine_tb"),
}
MODELS = ["models/fakeram_256x64.v", "models/fakeregfile_64x64.v", "models/ICGx1_ASAP7_75t_R.v", "models/ICGx5_ASAP7_75t_R.v"]


class InputError(Exception):
    pass


def source_files(level, replacements, other_harness):
    design, harness, top = LEVELS[level]
    if other_harness:
        harness, top = other_harness, Path(other_harness).stem
    try:
        files = json.loads((ROOT / design).read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError(f"cannot read the RTL files from {design}: {error}")
    unused = set(replacements) - set(files)
    if unused:
        raise InputError(f"{', '.join(sorted(unused))} is not among the RTL files of {design}")
    paths = [Path(replacements.get(name, ROOT / name)).resolve() for name in files]
    paths += [ROOT / name for name in MODELS] + [ROOT / harness]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise InputError(f"missing {', '.join(missing)}")
    return paths, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RTL_RUN"),
                        help="command with {files} and {top}; default $SIM_RTL_RUN")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--harness", help="harness file in place of the level's own, whose module is named as the file")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        if not args.simulator:
            raise InputError("no simulator command: give --simulator or set SIM_RTL_RUN")
        replacements = dict(entry.split("=", 1) for entry in args.replace)
        for name, copy in replacements.items():
            print(f"  {copy} stands in for {name}")
        paths, top = source_files(args.level, replacements, args.harness)
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        (work / "files.f").write_text("".join(f"{path}\n" for path in paths))
        command = shlex.split(args.simulator.format(files=work / "files.f", top=top))
        log = work / "simulation.log"
        try:
            with open(log, "w") as handle:
                finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise InputError(f"the simulation took over {args.timeout} s; see {log}")
        except OSError as error:
            raise InputError(f"cannot start the simulator: {error}")
        text = log.read_text()
        result = re.search(r"^RESET X (\d+) samples after the resets?, (\d+) unknown", text, re.M)
        if finished.returncode != 0 or not result:
            raise InputError(f"the simulation ended with code {finished.returncode} and no result; see {log}")
    except InputError as error:
        print(f"ERROR {error}")
        print(f"RESET X FAIL {args.level}")
        return 2

    for line in re.findall(r"^(?:KNOWN|UNKNOWN) .*$", text, re.M):
        print(f"  {line}")
    samples, unknown = int(result.group(1)), int(result.group(2))
    print(f"  {samples} samples of control outputs after the resets, {unknown} unknown")
    if samples == 0:
        print("FAIL no output was sampled after the resets")
    elif unknown:
        print(f"FAIL {unknown} unknown samples of control outputs after the resets")
    verdict = "PASS" if samples and not unknown else "FAIL"
    print(f"RESET X {verdict} {args.level}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
