#!/usr/bin/env python3
"""Total resistance and capacitance of sample nets in the hand-off SPEF of a
level beside sign-off's own extraction, corner by corner."""

import argparse
import re
import sys
from pathlib import Path

RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
CAPACITANCE_UNITS = {"PF": 1e3, "FF": 1.0}

# classes of the summary lines, by sign-off's total C in fF
CLASSES = (("all", 0, float("inf")), ("under 1 fF", 0, 1), ("1 to 5 fF", 1, 5), ("5 to 20 fF", 5, 20),
           ("20 fF and over", 20, float("inf")), ("clock", None, None))


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """{net: (total C in fF, total R in ohms, resistors)} and the ports."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    names = {}
    ports = set()
    nets = {}
    units = {}
    section = "header"
    net = None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]

            # header and name map
            if keyword in ("*R_UNIT", "*C_UNIT"):
                table = RESISTANCE_UNITS if keyword == "*R_UNIT" else CAPACITANCE_UNITS
                if len(fields) != 3 or fields[2].upper() not in table:
                    raise InputError(f"{where}: cannot read the unit '{line.strip()}'")
                units[keyword] = float(fields[1]) * table[fields[2].upper()]
                continue
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                continue
            if section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword):
                if len(fields) != 2:
                    raise InputError(f"{where}: cannot read the name map line '{line.strip()}'")
                names[keyword] = unescape(fields[1])
                continue
            if section == "*PORTS" and not keyword.startswith("*"):
                ports.add(unescape(names.get(keyword, keyword)))
                continue

            # nets
            if keyword == "*D_NET":
                if net is not None:
                    raise InputError(f"{where}: net {net} has no *END")
                if len(fields) != 3 or len(units) != 2:
                    raise InputError(f"{where}: a net before the units, or an unreadable '{line.strip()}'")
                net = unescape(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * units["*C_UNIT"], 0.0, 0]
                section = "*D_NET"
                continue
            if keyword == "*END":
                if net is None:
                    raise InputError(f"{where}: *END outside a net")
                net = None
                section = "between"
                continue
            if net is None:
                if section in ("header", "*NAME_MAP", "*PORTS") and keyword.startswith("*"):
                    section = "header"
                    continue
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
                continue
            if section == "*CONN" and keyword in ("*P", "*I", "*N"):
                continue
            try:
                value = float(fields[-1])
            except ValueError:
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            if section == "*CAP" and len(fields) in (3, 4):
                continue
            if section == "*RES" and len(fields) == 4:
                nets[net][1] += value * units["*R_UNIT"]
                nets[net][2] += 1
                continue
            raise InputError(f"{where}: cannot read '{line.strip()}'")
    if net is not None:
        raise InputError(f"{path}: ends inside net {net}")
    if not nets:
        raise InputError(f"{path} holds no net")
    return {name: tuple(entry) for name, entry in nets.items()}, ports


def def_lengths(path):
    """Routed length of each net in um, from the wires of the NETS section."""
    lengths = {}
    units = None
    inside = False
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                started = re.match(r"\s*-\s+(\S+)", line)
                if started:
                    net = unescape(started[1])
                    lengths[net] = 0
                if net is None:
                    continue
                for wire in re.split(r"\bNEW\b|\+\s*ROUTED\b", line)[1:]:
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire)
                    x = y = None
                    for point_x, point_y in points:
                        next_x = x if point_x == "*" else int(point_x)
                        next_y = y if point_y == "*" else int(point_y)
                        if x is not None and "RECT" not in wire:
                            lengths[net] += abs(next_x - x) + abs(next_y - y)
                        x, y = next_x, next_y
                if line.rstrip().endswith(";"):
                    net = None
    if units is None or not lengths:
        raise InputError(f"{path} has no units or no routed nets")
    return {name: length / units for name, length in lengths.items()}


def sample(nets, ports, groups, clock_prefix, lengths):
    """Role and name of each net to compare."""
    chosen = []
    for group in groups:
        members = [name for name in ports if name.startswith(group) and name in nets]
        if not members:
            raise InputError(f"no port net of the {group} group")
        chosen.append((f"{group} ports, largest C", max(members, key=lambda name: nets[name][0])))
    clocks = [name for name in nets if name.startswith(clock_prefix)]
    if not clocks:
        raise InputError(f"no clock net named {clock_prefix}*")
    chosen.append(("clock, largest C", max(clocks, key=lambda name: nets[name][0])))
    routed = [name for name in nets if name in lengths and name not in clocks]
    if not routed:
        raise InputError("no net of the SPEF but the clock nets is routed in the DEF")
    longest = max(routed, key=lambda name: lengths[name])
    chosen.append((f"longest other net, {lengths[longest]:.1f} um", longest))
    return chosen


def share(ours, theirs):
    return 100 * (ours - theirs) / theirs if theirs else float("inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("CORNER", "HANDOFF", "SIGNOFF"), help="a corner and its two SPEF files")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level, for the lengths")
    parser.add_argument("--group", action="append", required=True, help="prefix of a port group")
    parser.add_argument("--clock-prefix", default="clknet_")
    parser.add_argument("--output", help="file for the table, besides the standard output")
    arguments = parser.parse_args()

    files = {corner: (read_spef(ours), read_spef(theirs)) for corner, ours, theirs in arguments.corner}
    (first, ports), _ = files[arguments.corner[0][0]]
    chosen = sample(first, ports, arguments.group, arguments.clock_prefix, def_lengths(arguments.layout))

    lines = [f"{arguments.level}: hand-off SPEF against sign-off's extraction, R in ohms, C in fF"]
    lines.append(f"{'corner':7} {'net':44} {'R hand-off':>11} {'sign-off':>9} {'diff':>7} "
                 f"{'C hand-off':>11} {'sign-off':>9} {'diff':>7}  role")
    missing = []
    for corner, ours_path, theirs_path in arguments.corner:
        (ours, _), (theirs, _) = files[corner]
        for role, name in chosen:
            if name not in ours or name not in theirs:
                missing.append(f"{corner} {name} ({ours_path if name not in ours else theirs_path})")
                continue
            our_c, our_r, _ = ours[name]
            their_c, their_r, _ = theirs[name]
            lines.append(f"{corner:7} {name:44} {our_r:11.1f} {their_r:9.1f} {share(our_r, their_r):+6.1f}% "
                         f"{our_c:11.2f} {their_c:9.2f} {share(our_c, their_c):+6.1f}%  {role}")
        common = [name for name in ours if name in theirs]
        clocks = {name for name in common if name.startswith(arguments.clock_prefix)}
        for label, low, high in CLASSES:
            if label == "all":
                members = common
            elif label == "clock":
                members = sorted(clocks)
            else:
                members = [name for name in common if low <= theirs[name][0] < high and name not in clocks]
            if not members:
                continue
            totals = [sum(table[name][index] for name in members) for table in (ours, theirs) for index in (1, 0)]
            resistors = sum(theirs[name][2] for name in members)
            lines.append(f"{corner:7} {f'{len(members)} nets, {label}':44} {totals[0]:11.0f} {totals[2]:9.0f} "
                         f"{share(totals[0], totals[2]):+6.1f}% {totals[1]:11.1f} {totals[3]:9.1f} "
                         f"{share(totals[1], totals[3]):+6.1f}%  {(totals[2] - totals[0]) / resistors:.2f} ohms "
                         f"a resistor of sign-off")
        lines.append(f"{corner:7} nets in one file only: hand-off {len(ours) - len(common)}, "
                     f"sign-off {len(theirs) - len(common)}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")
    if missing:
        raise InputError("missing nets: " + ", ".join(missing))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"spef compare: {error}", file=sys.stderr)
        sys.exit(1)
