#!/usr/bin/env python3
"""Feed points of the engine's supply grid for the IR-drop analysis.

The top joins each engine with vertical M7 straps, which alternate between
the nets at an even spacing and cross the engine's horizontal M6 supply
pins. The engine is fed where a strap crosses a pin of its own net. The
points are in the engine's frame, which is the same for every copy placed
in R0 or MX.
"""

import argparse
import re
import sys

# the longest strap pitch a net may have, from the plan
MAX_PITCH_UM = 20.0


class InputError(Exception):
    pass


def supply_pins(path, layer):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path} holds no macro")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
    if not size:
        raise InputError(f"{path}: macro {macro.group(1)} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        rectangles = []
        current = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                current = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found and current == layer:
                rectangles.append(tuple(float(value) for value in found.groups()))
        pins[pin.group(1)] = rectangles
    return macro.group(1), float(size.group(1)), pins


def feed_points(width, pins, nets, pitch, offset):
    points = {}
    for order, net in enumerate(nets):
        if net not in pins:
            raise InputError(f"the abstract has no supply pin {net}")
        first = offset + order * pitch / len(nets)
        straps = []
        x = first
        while x <= width:
            straps.append(x)
            x += pitch
        points[net] = []
        for x0, y0, x1, y1 in pins[net]:
            if y1 - y0 > x1 - x0:
                raise InputError(f"a {net} pin at x {x0}..{x1} um runs vertically")
            crossing = [x for x in straps if x0 <= x <= x1]
            if not crossing:
                raise InputError(f"the {net} pin at y {y0}..{y1} um meets no strap")
            points[net] += [(x, (y0 + y1) / 2) for x in crossing]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", help="the engine's abstract")
    parser.add_argument("--layer", default="M6", help="layer of the supply pins")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets, in the order of their straps")
    parser.add_argument("--pitch", type=float, default=10.08, help="pitch of one net's straps, um")
    parser.add_argument("--offset", type=float, default=2.52,
                        help="centre of the first net's first strap from the engine's west edge, um")
    parser.add_argument("--format", choices=("toml", "csv"), default="toml",
                        help="the sign-off configuration's [power] sources, or lines of net, x and y")
    args = parser.parse_args()

    if args.pitch > MAX_PITCH_UM:
        raise InputError(f"a strap pitch of {args.pitch} um is over the {MAX_PITCH_UM} um of the plan")
    name, width, pins = supply_pins(args.lef, args.layer)
    points = feed_points(width, pins, args.nets, args.pitch, args.offset)

    if args.format == "toml":
        print(f"# {name}: M7 straps every {args.pitch} um a net from x = {args.offset} um, crossing the {args.layer} pins")
        print("[power]")
        for net in args.nets:
            listed = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
            print(f"sources.{net} = [{listed}]")
    else:
        for net in args.nets:
            for x, y in points[net]:
                print(f"{net},{x:.3f},{y:.3f}")
    for net in args.nets:
        print(f"# {net}: {len(points[net])} points on {len(pins[net])} pins", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"error: {error}")
