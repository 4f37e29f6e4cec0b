#!/usr/bin/env python3
"""Hand-off views of release 2.1, the 1,200 MHz grade with gated memory
clocks, beside those of release 2.0: the abstracts, which must be the same
bytes, the timing models' arcs that move, the periods and bounds of the
mode constraints, and each level's power by group from its whole sign-off
run."""

import argparse
import os
import sys
from collections import defaultdict
from pathlib import Path

import integration_figures as figures
from handoff_compare import CompareError, bus_name, model_arcs
from handoff_grade_compare import compare_sdc, read_lef, read_run
from macro_power import InputError as PowerError
from power_groups import GROUPS, groups_of

CORNERS = figures.CORNERS
LEVELS = ("ldpc_engine", "ldpc_top")
MODES = ("func", "shift")
RELEASES = ("2.0", "2.1")

# port arcs whose moves are counted, and the arcs of the clock pins
PORT_ARCS = ("setup", "hold", "clock to output", "earliest clock to output")
CLOCK_ARCS = ("shortest clock tree path", "longest clock tree path", "minimum period", "minimum pulse width")

# a group's worst arc is its largest, but for the arcs that bound hold at
# the receiving side
LEAST = {"earliest clock to output", "shortest clock tree path"}


def read_bytes(path):
    try:
        return path.read_bytes()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


# abstract

def compare_abstract(before, after):
    old, new = read_bytes(before), read_bytes(after)
    outline, pins, obstructions = read_lef(after)
    supplies = sum(1 for pin in pins.values() if pin[1] in ("POWER", "GROUND"))
    lines = ["abstract"]
    faults = []
    if old == new:
        lines.append(f"  the same {len(new)} bytes: outline {outline[0]:.3f} by {outline[1]:.3f} um, "
                     f"{len(pins) - supplies} signal and {supplies} supply pins, {len(obstructions)} obstructions")
    else:
        offset = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        line = old[:offset].count(b"\n") + 1
        faults.append(f"{after} is not the same bytes as {before}: {len(new)} bytes against {len(old)}, "
                      f"first difference at byte {offset}, line {line}")
        lines.append(f"  not the same bytes: {len(new)} against {len(old)}, first difference at byte {offset}, line {line}")
    return lines, faults


# timing models

def compare_models(before, after, level, threshold):
    tables = {corner: (model_arcs(before / f"{level}_{corner}.lib"), model_arcs(after / f"{level}_{corner}.lib"))
              for corner in CORNERS}
    faults = []
    for corner, (old, new) in tables.items():
        if set(old) != set(new):
            gone, added = sorted(set(old) - set(new)), sorted(set(new) - set(old))
            faults.append(f"{after / f'{level}_{corner}.lib'}: the arcs differ from release 2.0's, "
                          f"gone {len(gone)} {gone[:2]}, added {len(added)} {added[:2]}")
    lines = [f"timing models, arcs at zero slew and 10 fF in ps; an arc moves where it changes by "
             f"{threshold:g} ps or more"]
    lines.append(f"  {'corner':8} {'arcs':>5}" + "".join(f" {arc:>24}" for arc in PORT_ARCS) + f" {'clock pins':>10}")
    for corner, (old, new) in tables.items():
        common = set(old) & set(new)
        row = f"  {corner:8} {len(common):5}"
        for arc in PORT_ARCS + ("clock",):
            kinds = CLOCK_ARCS if arc == "clock" else (arc,)
            keys = [key for key in common if key[2] in kinds]
            moved = sum(1 for key in keys if abs(new[key] - old[key]) >= threshold)
            row += f" {f'{moved} of {len(keys)}':>{10 if arc == 'clock' else 24}}"
        lines.append(row)

    groups = defaultdict(set)
    for old, new in tables.values():
        for key in set(old) & set(new):
            groups[(bus_name(key[0]), key[1], key[2])].add(key)
    lines.append("  worst arc of each port group and the number of its arcs that move, by corner "
                 "(release 2.0, release 2.1, move, moved)")
    lines.append(f"  {'ports':20} {'clock':8} {'arc':26} {'arcs':>4}"
                 + "".join(f" {corner + ' 2.0':>12} {'2.1':>7} {'move':>6} {'moved':>5}" for corner in CORNERS))
    order = {arc: index for index, arc in enumerate(PORT_ARCS + CLOCK_ARCS)}
    for group in sorted(groups, key=lambda group: (group[0] in {"core_clk", "reg_clk"}, group[0], order[group[2]], group[1])):
        pick = min if group[2] in LEAST else max
        row = ""
        for corner in CORNERS:
            old, new = tables[corner]
            keys = [key for key in groups[group] if key in old and key in new]
            was, now = pick(old[key] for key in keys), pick(new[key] for key in keys)
            moved = sum(1 for key in keys if abs(new[key] - old[key]) >= threshold)
            row += f" {was:12.1f} {now:7.1f} {now - was:+6.1f} {moved:5}"
        lines.append(f"  {group[0]:20} {group[1]:8} {group[2]:26} {len(groups[group]):4}{row}")

    lines.append("  largest moves of a single arc at each corner")
    for corner, (old, new) in tables.items():
        moves = sorted(((new[key] - old[key], key) for key in set(old) & set(new) if key[2] in PORT_ARCS),
                       key=lambda item: (item[0], item[1]))
        low, high = moves[0], moves[-1]
        lines.append(f"    {corner:8} {low[0]:+7.1f} ({low[1][0]} {low[1][2]}), {high[0]:+7.1f} ({high[1][0]} {high[1][2]})")
    return lines, faults


# power

def run_power(folder, definition, platform):
    """Verdict and figures of a whole run, and its power by group in mW
    from its own table of instances."""
    verdict, values = read_run(folder, definition)
    totals, engines = groups_of(str(folder), str(folder / "power" / "instances.tsv"), platform)
    power = {group: 1000 * watts for group, (_, watts) in totals.items()}
    power["total"] = sum(power[group] for group in GROUPS)
    counts = {group: count for group, (count, _) in totals.items()}
    return verdict, values, power, counts, len(engines)


POWER_ROWS = (("memories", "memories"), ("clock", "clock network and gates"), ("registers", "registers"),
              ("logic", "logic"), ("total", "total"))


def compare_power(runs, platform):
    results = [run_power(folder, definition, platform) for folder, definition in runs]
    lines = ["power on the six-pass workload at the typical corner, mW, from each run's power/instances.tsv, "
             "without the macro_mw additions"]
    for release, (folder, definition), (verdict, values, power, _, engines) in zip(RELEASES, runs, results):
        added = values["power_mw"] - power["total"]
        source = "macro_mw and the engines' runs" if engines else "macro_mw"
        lines.append(f"  release {release}: {folder}, {verdict}, of {definition}; the run's own total "
                     f"{values['power_mw']:.2f} mW adds {added:.2f} mW from {source}; workload {values['workload_ns']:g} ns")
    lines.append(f"  {'group':24} {'instances':>9} {'2.0':>9} {'2.1':>9} {'change':>8} {'share 2.0':>9} {'2.1':>6}")
    old, new = results[0][2], results[1][2]
    for group, title in POWER_ROWS:
        count = str(results[1][3][group]) if group in results[1][3] else ""
        change = f"{100 * (new[group] / old[group] - 1):+7.1f}%" if old[group] else "    n/a"
        lines.append(f"  {title:24} {count:>9} {old[group]:9.2f} {new[group]:9.2f} {change:>8} "
                     f"{100 * old[group] / old['total']:8.1f}% {100 * new[group] / new['total']:5.1f}%")
    return lines, [result[2]["total"] for result in results], [result[4] for result in results]


def release_of(folder):
    try:
        first = (folder / "release.stamp").read_text().splitlines()[0]
    except (OSError, IndexError):
        raise CompareError(f"{folder} has no release.stamp, so its release is not known")
    return first.removeprefix("release ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 2.0's hand-off folder")
    parser.add_argument("--after", required=True, help="release 2.1's hand-off folder")
    parser.add_argument("--threshold", type=float, default=1.0, help="least move of an arc that counts, in ps")
    parser.add_argument("--run", nargs=5, action="append", default=[],
                        metavar=("LEVEL", "RUN_2_0", "DEF_2_0", "RUN_2_1", "DEF_2_1"),
                        help="a level's whole sign-off runs and the DEF that each must have judged")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="the kit's platform folder, whose abstracts tell the clocked cells")
    parser.add_argument("--output", help="file for the figures, besides the standard output")
    arguments = parser.parse_args()

    before, after = Path(arguments.before), Path(arguments.after)
    runs = {run[0]: ((Path(run[1]), Path(run[2])), (Path(run[3]), Path(run[4]))) for run in arguments.run}
    lines = [f"release 2.1's views in {after} against release 2.0's in {before}"]
    faults = []
    for folder, release in zip((before, after), RELEASES):
        try:
            if release_of(folder) != release:
                faults.append(f"{folder} holds the views of release {release_of(folder)}, not {release}")
        except CompareError as error:
            faults.append(str(error))

    power = {}
    for level in LEVELS:
        lines += ["", level, ""]
        sections = [lambda: compare_abstract(before / level / f"{level}.lef", after / level / f"{level}.lef"),
                    lambda: compare_models(before / level, after / level, level, arguments.threshold)]
        sections += [lambda mode=mode: (compare_sdc(before / level, after / level, level, mode), []) for mode in MODES]
        if level in runs:
            def power_section(level=level):
                section_lines, totals, engines = compare_power(runs[level], Path(arguments.platform))
                power[level] = (totals, engines)
                return section_lines, []
            sections.append(power_section)
        else:
            faults.append(f"{level}: no sign-off runs given")
        for section in sections:
            try:
                section_lines, section_faults = section()
            except (CompareError, figures.InputError, PowerError) as error:
                faults.append(f"{level}: {error}")
                continue
            lines += section_lines + [""]
            faults += section_faults

    if set(power) == set(LEVELS):
        (top, engines), (engine, _) = power["ldpc_top"], power["ldpc_engine"]
        lines += ["block: the top's own power and that of its engines, each from its level's table, mW"]
        for index, release in enumerate(RELEASES):
            lines.append(f"  release {release}: {top[index]:.2f} + {engines[index]} x {engine[index]:.2f} = "
                         f"{top[index] + engines[index] * engine[index]:.2f}")

    text = "\n".join(lines).rstrip() + "\n"
    if faults:
        text += "\n" + "".join(f"HANDOFF COMPARE FAIL: {fault}\n" for fault in faults)
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
