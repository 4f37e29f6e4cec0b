#!/usr/bin/env python3
"""Memory macro clock pins against their partner registers, from the reports
of scripts/macro_arrivals.tcl, in one table with a summary by level."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

TITLE = re.compile(r"macro arrivals of (\S+), (\w+), (\w+) corner \((\w+)\), ps")
INPUT = re.compile(r"  (netlist|spef|block|sdc) +\S.*")
BLOCKS = re.compile(r"blocks (\d+)((?: \S+)*) ?")
COLUMNS = re.compile(r"columns +group +name +master +clock +arrival +partners +offset +count")
PIN = re.compile(r"pin +(\S+) +(\S+) +(\S+) +(\S+) +(-?\d+\.\d) +(-?\d+\.\d) +([-+]\d+\.\d) +(\d+)")
END = re.compile(r"MACRO ARRIVALS (\d+) pins (\w+) (\w+)")


class InputError(Exception):
    pass


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not lines or not TITLE.fullmatch(lines[0]):
        raise InputError(f"{path} has no title line")
    design, mode, corner, _ = TITLE.fullmatch(lines[0]).groups()
    report = {"path": path, "design": design, "mode": mode, "corner": corner, "module": None, "blocks": None, "pins": {}}
    columns = end = False
    for number, line in enumerate(lines[1:], 2):
        if end:
            raise InputError(f"{path}:{number}: '{line}' after the last line")
        if INPUT.fullmatch(line):
            if line.split()[0] == "block":
                report["module"] = line.split()[1]
            continue
        if match := BLOCKS.fullmatch(line):
            report["blocks"] = match[2].split()
            if len(report["blocks"]) != int(match[1]):
                raise InputError(f"{path}:{number}: {match[1]} blocks, but {len(report['blocks'])} named")
        elif COLUMNS.fullmatch(line):
            columns = True
        elif match := PIN.fullmatch(line):
            if not columns or report["blocks"] is None:
                raise InputError(f"{path}:{number}: a pin line before the blocks and columns")
            group, name, master, clock, arrival, mean, offset, count = match.groups()
            if name in report["pins"]:
                raise InputError(f"{path}:{number}: {name} is given twice")
            if group != design and group not in report["blocks"]:
                raise InputError(f"{path}:{number}: {name} lies in {group}, which is no block")
            report["pins"][name] = {"group": group, "master": master, "clock": clock, "arrival": float(arrival),
                                    "partners": float(mean), "offset": float(offset), "count": int(count)}
        elif match := END.fullmatch(line):
            if (match[2], match[3]) != (mode, corner) or int(match[1]) != len(report["pins"]):
                raise InputError(f"{path}:{number}: '{line}' does not close {len(report['pins'])} pins in {mode} "
                                 f"at the {corner} corner")
            end = True
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    for found, section in ((report["blocks"] is not None, "blocks line"), (columns, "column line"),
                           (report["pins"], "pin line"), (end, "last line")):
        if not found:
            raise InputError(f"{path} has no {section}")
    return report


def local_name(name, group):
    return name[len(group) + 1:] if name.startswith(group + "/") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of scripts/macro_arrivals.tcl, each level at each corner")
    parser.add_argument("--output", help="file for the table, besides the standard output")
    arguments = parser.parse_args()

    levels = {}
    for path in arguments.reports:
        report = read_report(path)
        if report["corner"] not in CORNERS:
            raise InputError(f"{path} is of the {report['corner']} corner")
        if report["corner"] in levels.setdefault(report["design"], {}):
            raise InputError(f"{path}: {report['design']} at the {report['corner']} corner is given twice")
        levels[report["design"]][report["corner"]] = report
    for design, corners in levels.items():
        missing = [corner for corner in CORNERS if corner not in corners]
        if missing:
            raise InputError(f"no report of {design} at the {' or '.join(missing)} corner")
        if set(corners["slow"]["pins"]) != set(corners["fast"]["pins"]):
            raise InputError(f"{design} has other macro clock pins at the slow corner than at the fast one")

    # A block timed in place must hold the pins of its own report.
    for design, corners in levels.items():
        report = corners["slow"]
        if report["blocks"] and report["module"] is None:
            raise InputError(f"{report['path']} names blocks but no block module")
        if report["module"] not in levels:
            continue
        own = set(levels[report["module"]]["slow"]["pins"])
        for block in report["blocks"]:
            pins = {local_name(name, block) for name, pin in report["pins"].items() if pin["group"] == block}
            if pins != own:
                raise InputError(f"{block} in {design} has {len(pins)} macro clock pins, "
                                 f"{report['module']} alone {len(own)}, and they differ")

    lines = ["clock arrival at each memory macro's clock pin less the mean of its partner registers, ps"]
    lines.append(f"{'level':12} {'group':10} {'pin':52} {'master':18} {'partners':>8} "
                 f"{'slow pin':>9} {'offset':>7} {'fast pin':>9} {'offset':>7}")
    summary = []
    for design in sorted(levels, key=lambda name: (bool(levels[name]["slow"]["blocks"]), name)):
        slow, fast = levels[design]["slow"]["pins"], levels[design]["fast"]["pins"]
        groups = {}
        for name in sorted(slow, key=lambda name: (slow[name]["group"] != design, slow[name]["group"], name)):
            pin, other = slow[name], fast[name]
            if pin["group"] != other["group"] or pin["count"] != other["count"]:
                raise InputError(f"{design}: {name} has other partners at the fast corner")
            lines.append(f"{design:12} {pin['group']:10} {local_name(name, pin['group']):52} {pin['master']:18} "
                         f"{pin['count']:8d} {pin['arrival']:9.1f} {pin['offset']:+7.1f} {other['arrival']:9.1f} "
                         f"{other['offset']:+7.1f}")
            kind = "own" if pin["group"] == design else "blocks in place"
            groups.setdefault(kind, []).append((pin["offset"], other["offset"]))
        for kind, offsets in groups.items():
            summary.append((design, kind, offsets))

    lines.append("")
    lines.append(f"{'level':12} {'macros':16} {'pins':>5} {'slow min':>9} {'max':>7} {'mean':>7} "
                 f"{'fast min':>9} {'max':>7} {'mean':>7}")
    for design, kind, offsets in summary:
        columns = ""
        for index in (0, 1):
            values = [pair[index] for pair in offsets]
            columns += f" {min(values):+9.1f} {max(values):+7.1f} {sum(values) / len(values):+7.1f}"
        lines.append(f"{design:12} {kind:16} {len(offsets):5d}{columns}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"macro arrivals: {error}", file=sys.stderr)
        sys.exit(1)
