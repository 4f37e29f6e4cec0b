#!/usr/bin/env python3
"""Power of the memory macros against the figure that the requirements
assume for each kind.

Power added to the macros of a kind is a committed table (ADDED_MW), which
the scripts that write the levels' [power] tables turn into macro_mw. The
check holds each macro's power in a level's whole sign-off run, with the
configured addition, to its floor. The instance listing gives the top's own
drop estimate the same power as the sign-off command's analysis.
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

# Power added to each instance of a macro kind, as kind: (mW, reason). It is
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


def added_settings(level):
    """Lines of the level's [power] table for the macro additions."""
    additions = table_additions(level)
    if not additions:
        return [f"# no power added to {' or '.join(LEVEL_MACROS[level])} (ADDED_MW of scripts/macro_power.py)"]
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
    # a speed grade's configuration names its level with the grade, such as ldpc_top_1200
    level = re.sub(r"_\d{4}$", "", Path(config).name.split(".")[0])
    if level not in LEVEL_MACROS:
        raise InputError(f"{config} is the configuration of none of the levels {', '.join(LEVEL_MACROS)}")
    return level


def check(table, config):
    """Report lines and failures of the run's macros against their floor."""
    level = level_of(config)
    added = configured_additions(config)
    rows = read_instances(table)
    lines = [f"macro power of {level} in {table}, with the additions of {config}"]
    failures = []

    expected = {cell: round(power, 3) for cell, (power, _) in table_additions(level).items()}
    if added != expected:
        failures.append(f"{config} adds {added or 'nothing'} and ADDED_MW of scripts/macro_power.py "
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
            # rounded up to a microwatt, so that the lowest instance reaches the floor
            needed = math.ceil(round((FLOOR_MW[cell] - lowest) * 1000, 6)) / 1000
            failures.append(f"{cell}: {instance} draws {lowest:.3f} mW, under the {FLOOR_MW[cell]:g} mW floor "
                            f"with {added.get(cell, 0.0):g} mW added; ADDED_MW of scripts/macro_power.py "
                            f"must add {needed:.3f} mW to each {cell}")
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
    args = parser.parse_args()

    if args.command == "instances":
        try:
            list_instances(args.table, args.config)
        except InputError as error:
            sys.exit(f"error: {error}")
        return

    try:
        lines, failures = check(args.table, args.config)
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
