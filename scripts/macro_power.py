#!/usr/bin/env python3
"""Power of the memory macros against the figure that the requirements
assume for each kind.

Each configuration keeps its own additions in its [power] table as
macro_mw. The scripts that write the tables take them from a committed
table here (ADDED_MW), or, given a sign-off run's instance power, add to
each macro kind exactly what its lowest instance in that run lacks of the
floor. The check holds each macro's power in a level's whole sign-off run,
with the configured addition, to its floor. The instance listing gives the
top's own drop estimate the same power as the sign-off command's analysis.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

# the requirements' power of one macro, mW
FLOOR_MW = {
    "fakeram_256x64": 3.0,
    "fakeregfile_64x64": 2.0,
}

# the macro kinds that each level holds itself
LEVEL_MACROS = {
    "ldpc_engine": ("fakeram_256x64", "fakeregfile_64x64"),
    "ldpc_top": ("fakeram_256x64",),
}

# Power added to each instance of a macro kind in the tables written without
# a power run, as kind: (mW, reason). Releases 1.2 and 2.0 take it. It is
# empty because every macro draws at least its floor on the workload: the
# engine's RAMs 3.018 to 3.067 mW and register files 5.874 to 5.879 mW (run
# e05), and the top's RAMs 3.012 to 3.059 mW (run t04).
ADDED_MW = {}

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def read_instances(path):
    """(instance, cell, watts) of each row of the run's table."""
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                raise InputError(f"{path} is not a table of instance power")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    raise InputError(f"{path}:{number}: cannot read the line")
                try:
                    watts = float(fields[5])
                except ValueError:
                    raise InputError(f"{path}:{number}: the power {fields[5]} is no number")
                rows.append((fields[0], fields[1], watts))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def table_additions(level):
    """The entries of ADDED_MW for the macro kinds that the level holds."""
    if level not in LEVEL_MACROS:
        raise InputError(f"{level} is not one of the levels {', '.join(LEVEL_MACROS)}")
    for cell, entry in ADDED_MW.items():
        if cell not in FLOOR_MW:
            raise InputError(f"ADDED_MW names {cell}, which has no power floor")
        if (not isinstance(entry, tuple) or len(entry) != 2 or not isinstance(entry[0], (int, float))
                or entry[0] <= 0 or not entry[1]):
            raise InputError(f"ADDED_MW gives {cell} no positive power with a reason")
    return {cell: ADDED_MW[cell] for cell in LEVEL_MACROS[level] if cell in ADDED_MW}


def shortfall(cell, lowest):
    # rounded up to a microwatt, so that the lowest instance reaches the floor
    return math.ceil(round((FLOOR_MW[cell] - lowest) * 1000, 6)) / 1000


def run_additions(level, table):
    """What each macro kind of the level needs so that its lowest instance
    in the run draws exactly its floor, rounded up to a microwatt."""
    if level not in LEVEL_MACROS:
        raise InputError(f"{level} is not one of the levels {', '.join(LEVEL_MACROS)}")
    rows = read_instances(table)
    additions = {}
    for cell in LEVEL_MACROS[level]:
        powers = [(1000 * watts, instance) for instance, kind, watts in rows if kind == cell]
        if not powers:
            raise InputError(f"{table} holds no {cell}, and {level} must have some")
        lowest, instance = min(powers)
        if lowest < FLOOR_MW[cell] - 1e-9:
            reason = f"{instance} draws {lowest:.3f} mW in {table}, raised to the {FLOOR_MW[cell]:g} mW floor"
            additions[cell] = (shortfall(cell, lowest), reason)
    return additions


def added_settings(level, power_run=None):
    """Lines of the level's [power] table for the macro additions, from
    ADDED_MW or from the instance power of a sign-off run."""
    if power_run is None:
        additions = table_additions(level)
        source = "ADDED_MW of scripts/macro_power.py"
    else:
        additions = run_additions(level, power_run)
        source = f"each draws its floor in {power_run}"
    if not additions:
        return [f"# no power added to {' or '.join(LEVEL_MACROS[level])} ({source})"]
    return [f"macro_mw.{cell} = {power:.3f}  # {reason}" for cell, (power, reason) in additions.items()]


def configured_additions(path):
    """[power] macro_mw of a sign-off configuration file, in mW."""
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(settings.get("power"), dict):
        raise InputError(f"{path} has no [power] table")
    added = settings["power"].get("macro_mw", {})
    if not isinstance(added, dict):
        raise InputError(f"{path}: macro_mw is no table")
    for cell, value in added.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path}: macro_mw.{cell} is no number")
    return {cell: float(value) for cell, value in added.items()}


def level_of(config):
    # a speed grade's configuration names its level with the grade and any
    # variant, such as ldpc_top_1200 or ldpc_engine_1200_lp, the gated
    # variant of the first grade with the variant alone, such as
    # ldpc_engine_lp, and a derivative's with its engine count, such as
    # ldpc_top_x2
    level = re.sub(r"_(\d{4}(_[a-z]+)?|lp|x\d)$", "", Path(config).name.split(".")[0])
    if level not in LEVEL_MACROS:
        raise InputError(f"{config} is the configuration of none of the levels {', '.join(LEVEL_MACROS)}")
    return level


def check(table, config, power_run=None):
    """Report lines and failures of the run's macros against their floor."""
    level = level_of(config)
    added = configured_additions(config)
    rows = read_instances(table)
    lines = [f"macro power of {level} in {table}, with the additions of {config}"]
    failures = []

    if power_run is None:
        generator = table_additions(level)
        source = "ADDED_MW of scripts/macro_power.py"
        remedy = "ADDED_MW of scripts/macro_power.py must add"
    else:
        generator = run_additions(level, power_run)
        source = f"the power run {power_run} needs"
        remedy = f"the tables, written again from {table}, would add"
    expected = {cell: round(power, 3) for cell, (power, _) in generator.items()}
    if added != expected:
        failures.append(f"{config} adds {added or 'nothing'} and {source} "
                        f"{expected or 'nothing'}, so the configuration is not the generator's")
    for cell in added:
        if cell not in LEVEL_MACROS[level]:
            failures.append(f"{config} adds power to {cell}, which {level} does not hold")

    for cell in LEVEL_MACROS[level]:
        powers = [(1000 * watts, instance) for instance, kind, watts in rows if kind == cell]
        if not powers:
            failures.append(f"{cell}: {table} holds no instance, and {level} must have some")
            continue
        lowest, instance = min(powers)
        total = lowest + added.get(cell, 0.0)
        lines.append(f"  {cell}: {len(powers)} instances, lowest {lowest:.3f} mW ({instance}), "
                     f"{added.get(cell, 0.0):g} mW added, floor {FLOOR_MW[cell]:g} mW")
        if total < FLOOR_MW[cell] - 1e-9:
            needed = shortfall(cell, lowest)
            failures.append(f"{cell}: {instance} draws {lowest:.3f} mW, under the {FLOOR_MW[cell]:g} mW floor "
                            f"with {added.get(cell, 0.0):g} mW added; {remedy} "
                            f"{needed:.3f} mW to each {cell}")
    return lines, failures


def list_instances(table, config):
    """Each instance that draws power, with the configured additions."""
    rows = read_instances(table)
    added = configured_additions(config)
    cells = {cell for _, cell, _ in rows}
    for cell in added:
        if cell not in cells:
            print(f"# {config} adds to {cell}, which the run does not hold", file=sys.stderr)

    # instance, cell and watts of each instance that draws power, then the
    # count of all instances in the run
    total = 0.0
    for instance, cell, watts in rows:
        watts += added.get(cell, 0.0) / 1000
        if watts > 0:
            print(f"{instance}\t{cell}\t{watts!r}")
            total += watts
    print(f"instances\t{len(rows)}")
    listed = ", ".join(f"{value:g} mW to each {cell}" for cell, value in added.items()) or "nothing added"
    print(f"# {len(rows)} instances, {1000 * total:.3f} mW with {listed}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (("check", "fail on any macro under its floor in the run, with the configured addition"),
                       ("instances", "list each instance's power in the run, with the configured addition")):
        command = commands.add_parser(name, help=text)
        command.add_argument("table", help="power/instances.tsv of the level's whole sign-off run")
        command.add_argument("--config", required=True,
                             help="the level's configuration file that holds [power] macro_mw")
        if name == "check":
            command.add_argument("--power-run", metavar="TABLE",
                                 help="power/instances.tsv of the run that the configuration's additions were "
                                      "written from; without it they must be those of ADDED_MW")
    args = parser.parse_args()

    if args.command == "instances":
        try:
            list_instances(args.table, args.config)
        except InputError as error:
            sys.exit(f"error: {error}")
        return

    try:
        lines, failures = check(args.table, args.config, args.power_run)
    except InputError as error:
        lines, failures = [], [str(error)]
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print("MACRO POWER FAIL" if failures else "MACRO POWER PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
