#!/usr/bin/env python3
"""Power of each instance from a sign-off run, with the memory macros held
to the power that the requirements assume for them.

The run's power/instances.tsv gives each leaf instance's power on the
workload. Where a macro draws less there than the requirements' figure for
its kind, the sign-off configuration adds the shortfall of the lowest
instance to every instance of that macro ([power] macro_mw). The drop
analysis of the sign-off command counts that addition, and so must the top's
own estimate.
"""

import argparse
import math
import sys
import tomllib

# the requirements' power of one macro, mW
FLOOR_MW = {
    "fakeram_256x64": 3.0,
    "fakeregfile_64x64": 2.0,
}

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


def floor_additions(rows):
    """Per macro kind that the run holds: its count, its lowest power and
    the power to add to each instance, all in mW."""
    kinds = {}
    for _, cell, watts in rows:
        if cell in FLOOR_MW:
            kinds.setdefault(cell, []).append(1000 * watts)
    additions = {}
    for cell, powers in sorted(kinds.items()):
        lowest = min(powers)
        # rounded up to a microwatt, so that the lowest instance reaches the floor
        short = math.ceil(round((FLOOR_MW[cell] - lowest) * 1000, 6)) / 1000
        additions[cell] = (len(powers), lowest, max(short, 0.0))
    return additions


def floor_settings(rows):
    """Lines of the configuration's [power] table for the macro floor."""
    lines = []
    for cell, (count, lowest, added) in floor_additions(rows).items():
        if added > 0:
            lines.append(f"macro_mw.{cell} = {added:.3f}  # the lowest of {count} draws {lowest:.3f} mW on the "
                         f"workload, and the requirements count {FLOOR_MW[cell]:g} mW each")
        else:
            lines.append(f"# {cell}: none of {count} draws less than the requirements' {FLOOR_MW[cell]:g} mW "
                         f"on the workload, so nothing is added")
    return lines


def configured_additions(path):
    """[power] macro_mw of a sign-off configuration file, in mW."""
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    return settings.get("power", {}).get("macro_mw", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("table", help="power/instances.tsv of the level's sign-off run")
    parser.add_argument("--config", required=True, help="the configuration file that holds [power] macro_mw")
    args = parser.parse_args()

    rows = read_instances(args.table)
    added = configured_additions(args.config)
    cells = {cell for _, cell, _ in rows}
    for cell in added:
        if cell not in cells:
            print(f"# {args.config} adds to {cell}, which the run does not hold", file=sys.stderr)

    # instance, cell and watts of each instance that draws power, then the
    # count of all instances in the run
    total = 0.0
    for instance, cell, watts in rows:
        watts += added.get(cell, 0.0) / 1000
        if watts > 0:
            print(f"{instance}\t{cell}\t{watts!r}")
            total += watts
    print(f"instances\t{len(rows)}")
    listed = ", ".join(f"{value} mW to each {cell}" for cell, value in added.items()) or "nothing added"
    print(f"# {len(rows)} instances, {1000 * total:.3f} mW with {listed}", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"error: {error}")
