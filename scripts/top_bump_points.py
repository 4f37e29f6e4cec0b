#!/usr/bin/env python3
"""Supply sources of the top for the static drop analysis.

The top is fed from bumps over its M9 straps. Each rail has its bumps on a
square grid, and the grids of VDD and VSS are offset by half a pitch in
both directions. A bump feeds every strap of its net that runs under its pad, at
points a few microns apart along the strap, since the thin M9 spreads the
current poorly from a single point. The straps are read from the routed
DEF. The configuration also takes the power added to the top's memory
macros, from the committed table of macro_power.py or from the instance
power of a sign-off run of the top.
"""

import argparse
import math
import re
import sys

from macro_power import InputError, added_settings


def read_straps(path, layer, nets):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        raise InputError(f"{path} has no UNITS, rectangular DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    straps = {}
    for entry in special.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in nets:
            continue
        pattern = rf"{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
        for width, x0, y0, x1, y1 in re.findall(pattern, entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                raise InputError(f"a {name.group(1)} strap on {layer} at y {int(y0) / scale} um is not vertical")
            straps.setdefault(name.group(1), []).append(
                (int(x0) / scale, min(int(y0), int(y1)) / scale, max(int(y0), int(y1)) / scale))
    for net in nets:
        if net not in straps:
            raise InputError(f"{path} has no {net} strap on {layer}")
    return die, straps


def bump_centres(die, pitch, pad, order):
    """Centres of one rail's bumps. Both rails share a lattice of half the
    pitch, centred on the die, which holds a VDD bump where both indices are
    even and a VSS bump where both are odd, so that each rail reaches the
    edges alike."""
    x0, y0, x1, y1 = die
    step = pitch / 2
    columns = int(math.floor((x1 - x0 - pad) / step)) + 1
    rows = int(math.floor((y1 - y0 - pad) / step)) + 1
    left = x0 + (x1 - x0 - (columns - 1) * step) / 2
    bottom = y0 + (y1 - y0 - (rows - 1) * step) / 2
    return [(left + column * step, bottom + row * step)
            for column in range(order, columns, 2) for row in range(order, rows, 2)]


def feed_points(straps, centres, pad, step):
    points = []
    for bx, by in centres:
        under = [strap for strap in straps if abs(strap[0] - bx) <= pad / 2]
        if not under:
            raise InputError(f"no strap runs under the pad at ({bx:.1f}, {by:.1f}) um")
        count = int(math.floor(pad / step)) + 1
        for x, low, high in under:
            for index in range(count):
                y = by - pad / 2 + index * pad / (count - 1)
                if low <= y <= high:
                    points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="the routed DEF of the top")
    parser.add_argument("--layer", default="M9", help="layer of the straps under the bumps")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="the two rails, the first on the even lattice points")
    # At 30 um a rail the estimated drop is 0.5% of the supply, against the
    # top's 1.0% of releases 1.2 and 2.0, and at 40 um it is 0.8%.
    parser.add_argument("--pitch", type=float, default=30.0, help="pitch of one rail's bumps in x and y, um")
    parser.add_argument("--pad", type=float, default=12.0,
                        help="width of a bump's pad, um; at least the strap pitch of one net, so that a strap runs under each")
    parser.add_argument("--step", type=float, default=2.0, help="longest spacing of the points along a strap, um")
    parser.add_argument("--format", choices=("toml", "csv"), default="toml",
                        help="the sign-off configuration's [power] sources, or lines of net, x and y")
    parser.add_argument("--power-run", metavar="TABLE",
                        help="power/instances.tsv of a sign-off run of the top, whose memory macros under "
                             "their floor are raised to it; without it the additions are ADDED_MW's")
    args = parser.parse_args()

    if args.pad >= args.pitch / 2:
        raise InputError(f"pads of {args.pad} um touch the other rail's at a pitch of {args.pitch} um")
    die, straps = read_straps(args.def_file, args.layer, args.nets)
    points = {}
    for order, net in enumerate(args.nets):
        centres = bump_centres(die, args.pitch, args.pad, order)
        points[net] = feed_points(straps[net], centres, args.pad, args.step)
        print(f"# {net}: {len(centres)} bumps, {len(points[net])} points", file=sys.stderr)

    if args.format == "toml":
        added = added_settings("ldpc_top", args.power_run)
        if args.power_run:
            print(f"# generated by scripts/top_bump_points.py from the routed DEF of the top and the macro additions "
                  f"that the power of {args.power_run} needs")
        else:
            print("# generated by scripts/top_bump_points.py from the routed DEF of the top and the macro additions of scripts/macro_power.py")
        print(f"# bumps every {args.pitch} um a rail, the rails offset by half a pitch, {args.pad} um pads over the "
              f"{args.layer} straps, points at most {args.step} um apart along each strap")
        print("[power]")
        for net in args.nets:
            listed = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
            print(f"sources.{net} = [{listed}]")
        for line in added:
            print(line)
    else:
        for net in args.nets:
            for x, y in points[net]:
                print(f"{net},{x:.3f},{y:.3f}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"error: {error}")
