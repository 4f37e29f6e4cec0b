#!/usr/bin/env python3
"""Current that each joint of the engine carries, from the engine's own
static drop analysis.

That analysis feeds the engine only where the top's M7 straps cross its M6
supply pins, so the current of each feed point tells how the engine's power
reaches the top's grid. A feed point is held at the supply's own voltage,
the highest on VDD and the lowest on VSS, so every segment that meets it
carries current away from it, or towards it on VSS, and the magnitudes add.
The points are those of scripts/engine_feed_points.py, in the engine's frame.
"""

import argparse
import csv
import re
import sys

from engine_feed_points import InputError, feed_points, supply_pins

# farthest that the analysis moves a feed point onto a node of the pin, um
NODE_TOLERANCE_UM = 0.32


def pin_nodes(path, layer):
    """Segments at each node of the layer, grouped by the node's y."""
    lines = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None or len(header) != 7 or header[-1] != "Current":
                raise InputError(f"{path} is not a table of segments and currents")
            for row in rows:
                if len(row) != 7:
                    raise InputError(f"{path}: cannot read the line {','.join(row)}")
                amps = abs(float(row[6]))
                for node_layer, x, y in (row[0:3], row[3:6]):
                    if node_layer == layer:
                        node = lines.setdefault(round(float(y), 3), {})
                        node[float(x)] = node.get(float(x), 0.0) + amps
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    return lines


def run_power(path):
    """Total power and supply of the analysis, from its log."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    volts = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not power or not volts:
        raise InputError(f"{path} gives no total power or supply voltage")
    return float(power.group(1)), float(volts.group(1))


def joint_currents(points, lines, path):
    currents = []
    for x, y in points:
        nodes = lines.get(round(y, 3), {})
        near = [node for node in nodes if abs(node - x) <= NODE_TOLERANCE_UM]
        if not near:
            raise InputError(f"{path} has no node within {NODE_TOLERANCE_UM} um of the feed point ({x:.3f}, {y:.3f})")
        node = min(near, key=lambda node: abs(node - x))
        currents.append((x, y, nodes[node]))
    return currents


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", help="the engine's abstract")
    parser.add_argument("run", help="folder of the engine's analysis, with NET.current.csv and NET.log for each net")
    parser.add_argument("--layer", default="M6", help="layer of the supply pins")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], help="supply nets, in the order of their straps")
    parser.add_argument("--pitch", type=float, default=10.08, help="pitch of one net's straps, um")
    parser.add_argument("--offset", type=float, default=2.52,
                        help="centre of the first net's first strap from the engine's west edge, um")
    args = parser.parse_args()

    name, width, pins = supply_pins(args.lef, args.layer)
    points = feed_points(width, pins, args.nets, args.pitch, args.offset)
    runs = {net: run_power(f"{args.run}/{net}.log") for net in args.nets}
    # a ground net's log gives 0 V, and its current is the power over the supply
    volts = max(supply for _, supply in runs.values())
    if volts <= 0:
        raise InputError(f"the logs in {args.run} give no supply voltage")
    for net in args.nets:
        table = f"{args.run}/{net}.current.csv"
        currents = joint_currents(points[net], pin_nodes(table, args.layer), table)
        power = runs[net][0]
        total = sum(amps for _, _, amps in currents)
        # the log gives the power to three digits
        if abs(total * volts - power) > 0.01 * power:
            raise InputError(f"the {net} joints of {name} carry {1000 * total:.3f} mA, "
                             f"and the analysis draws {1000 * power:.2f} mW at {volts} V")
        for x, y, amps in currents:
            print(f"{net},{x:.3f},{y:.3f},{amps:.6e}")
        print(f"# {net}: {len(currents)} joints, {1000 * total:.3f} mA, "
              f"{1000 * min(a for _, _, a in currents):.3f} to {1000 * max(a for _, _, a in currents):.3f} mA each",
              file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"error: {error}")
