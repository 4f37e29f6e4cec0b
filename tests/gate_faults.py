#!/usr/bin/env python3
"""Writes a copy of a routed layout with one fault of its memory clock gates."""

import argparse
import re
import sys

TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def sections(lines, name):
    inside = False
    for index, line in enumerate(lines):
        if re.match(rf"{name}\s+\d+\s*;", line):
            inside = True
        elif re.match(rf"END\s+{name}\b", line):
            inside = False
        elif inside:
            yield index, line


def move(lines, gate, shift):
    units = next((re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line) for line in lines if line.startswith("UNITS")), None)
    if units is None:
        sys.exit("no UNITS line")
    units = int(units.group(1))
    found = 0
    for index, line in sections(lines, "COMPONENTS"):
        words = line.split()
        if len(words) > 1 and words[0] == "-" and plain(words[1]) == gate:
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if not place:
                sys.exit(f"{gate} is not placed on the line that names it")
            x = int(place.group(1)) + round(shift * units)
            lines[index] = line[:place.start(1)] + str(x) + line[place.end(1):]
            found += 1
    if found != 1:
        sys.exit(f"{found} components named {gate}, not one")


def rewire(lines, owner, pin, target):
    def find(wanted):
        hits = [(index, terminal) for index, line in sections(lines, "NETS") for terminal in TERMINAL.finditer(line)
                if (plain(terminal.group(1)), terminal.group(2)) == wanted]
        if len(hits) != 1:
            sys.exit(f"{len(hits)} terminals {'/'.join(wanted)} in the nets, not one")
        return hits[0]

    index, terminal = find((owner, pin))
    line = lines[index]
    lines[index] = line[:terminal.start()].rstrip(" ") + line[terminal.end():]
    index, driver = find(target)
    line = lines[index]
    lines[index] = line[:driver.end()] + " " + terminal.group(0) + line[driver.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--move", metavar="GATE", help="moves this gate along its row")
    parser.add_argument("--by", type=float, default=-10.0, help="um, for --move")
    parser.add_argument("--rewire", metavar="MACRO/PIN", help="puts this macro pin on the net of --onto")
    parser.add_argument("--onto", metavar="INSTANCE/PIN")
    args = parser.parse_args()
    if bool(args.move) == bool(args.rewire) or (args.rewire and not args.onto):
        parser.error("give either --move GATE or --rewire MACRO/PIN --onto INSTANCE/PIN")

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    if args.move:
        move(lines, plain(args.move), args.by)
    else:
        owner, pin = plain(args.rewire).rsplit("/", 1)
        rewire(lines, owner, pin, tuple(plain(args.onto).rsplit("/", 1)))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
