#!/usr/bin/env python3
"""Checks the floorplan of ldpc_top in a DEF against the plan.

Usage: check_top_floorplan.py DEF LEF... [--rules two-engine] [--ratio-tolerance 0.01] [--stage routed --cell-lef LEF...]

Four-engine rules, the default: a 2:1 outline; four engines in a 2 by 2 array, u_engine0 and u_engine2
north in R0, u_engine1 and u_engine3 south in MX; channels between engines,
strips and the die edge at most 12 um; read-data pins west, corrected-data
pins east, register port, scan, clocks and resets south, core_clk at the
middle of the south edge; pins and wires on M7 or below; every RAM clock
pin driven by a memory clock gate of its own, which after the clock tree
stands beside the pin.

Two-engine rules: a 2:1 outline; u_engine0 and u_engine1 in R0 in one row,
u_engine0 west, at most 12 um apart; the nine RAMs upright in one band south
of the engines, at most 12 um below them counting the 1 um halo, the
staging RAMs in the west half and the output RAMs in the east half, each
with its pin edge facing at least 10 um of logic; read-data pins west and
corrected-data pins east within the channel's height, the register port,
scan, reg_clk and reg_rst_n south under the west half, core_clk south below
the mean of the engines' clock pins and core_rst_n south; the same layer
and memory gate rules.

Exits 1 on any failure and 2 on input that cannot be read.
"""
import argparse
import re
import sys

import check_floorplan

MAX_CHANNEL_UM = 12.0
# room for logic in front of a RAM's pin edge
MIN_PIN_COLUMN_UM = 10.0
# the floorplan's macro halo, which the DEF does not carry
MACRO_HALO_UM = 1.0
ALLOWED_LAYERS = {f"M{n}" for n in range(1, 8)}
ORIENTATION = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Unreadable(Exception):
    pass


def macro_sizes(paths):
    """Each macro's size, and the offset of its pins' centres from its origin."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    PIN_CENTRES[(name, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes


PIN_CENTRES = {}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        raise Unreadable("no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale, layers)

    wire_layers = set()
    nets = {}
    if re.search(r"^NETS \d+ ;", text, re.M):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section(text, "NETS")):
            wire_layers.add(layer)
        for entry in section(text, "NETS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                connections = re.split(r"\+\s", entry, maxsplit=1)[0]
                nets[name.group(1)] = [(owner.replace("\\", ""), pin)
                                       for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return die, components, pins, wire_layers, nets


def check(die, components, pins, wire_layers, sizes, tolerance):
    failures = []
    notes = []
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    notes.append(f"outline {width:.3f} x {height:.3f} um")
    if abs(width / height - 2.0) > 2.0 * tolerance:
        failures.append(f"outline ratio {width / height:.4f}, not 2:1")

    engines = {name: value for name, value in components.items() if value[0] == "ldpc_engine"}
    expected = {"u_engine0": "R0", "u_engine1": "MX", "u_engine2": "R0", "u_engine3": "MX"}
    if sorted(engines) != sorted(expected):
        failures.append(f"engines {sorted(engines)}, expected {sorted(expected)}")
        return failures, notes
    if "ldpc_engine" not in sizes:
        raise Unreadable("no LEF gives the size of ldpc_engine")
    engine_width, engine_height = sizes["ldpc_engine"]
    box = {}
    for name, (master, x, y, orient) in engines.items():
        orientation = ORIENTATION.get(orient, orient)
        if orientation != expected[name]:
            failures.append(f"{name} is {orientation}, expected {expected[name]}")
        box[name] = (x, y, x + engine_width, y + engine_height)

    def require(condition, text):
        if not condition:
            failures.append(text)

    e0, e1, e2, e3 = (box[f"u_engine{n}"] for n in range(4))
    require(e0[1] > e1[1] and e2[1] > e3[1], "u_engine0 and u_engine2 are not north of u_engine1 and u_engine3")
    require(e0[0] < e2[0] and e1[0] < e3[0], "u_engine0 and u_engine1 are not west of u_engine2 and u_engine3")

    channels = {
        "central channel, west pair": e0[1] - e1[3],
        "central channel, east pair": e2[1] - e3[3],
        "channel between engines, north": e2[0] - e0[2],
        "channel between engines, south": e3[0] - e1[2],
        "north edge": y1 - max(e0[3], e2[3]),
        "south edge": min(e1[1], e3[1]) - y0,
    }
    others = [(name, value) for name, value in components.items()
              if value[0] in sizes and value[0] != "ldpc_engine"]
    west = [x + sizes[master][0] for name, (master, x, y, orient) in others if x + sizes[master][0] <= min(e0[0], e1[0])]
    east = [x for name, (master, x, y, orient) in others if x >= max(e2[2], e3[2])]
    if not west or not east:
        failures.append("no macros in the west or east strip")
    else:
        channels["west strip to engines"] = min(e0[0], e1[0]) - max(west)
        channels["engines to east strip"] = min(east) - max(e2[2], e3[2])
    for name, gap in channels.items():
        notes.append(f"{name} {gap:.3f} um")
        if gap < 0 or gap > MAX_CHANNEL_UM:
            failures.append(f"{name} is {gap:.3f} um, outside 0 to {MAX_CHANNEL_UM} um")

    sides = [("rd_", "west"), ("cd_", "east"), ("csr_", "south"), ("scan_", "south"),
             ("core_clk", "south"), ("reg_clk", "south"), ("core_rst_n", "south"), ("reg_rst_n", "south")]
    for prefix, side in sides:
        group = {name: value for name, value in pins.items() if name.startswith(prefix)}
        if not group:
            failures.append(f"no pins named {prefix}*")
        for name, (x, y, layers) in group.items():
            at = {"west": abs(x - x0), "east": abs(x - x1), "south": abs(y - y0)}[side]
            if at > 1.0:
                failures.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the {side} edge")
    if "core_clk" in pins and abs(pins["core_clk"][0] - (x0 + x1) / 2) > 1.0:
        failures.append(f"core_clk at x {pins['core_clk'][0]:.3f}, not at the middle {(x0 + x1) / 2:.3f}")

    for name, (x, y, layers) in pins.items():
        for layer in layers:
            if layer not in ALLOWED_LAYERS:
                failures.append(f"pin {name} on {layer}, above M7")
    for layer in sorted(wire_layers - ALLOWED_LAYERS):
        failures.append(f"signal wires on {layer}, above M7")
    notes.append(f"signal wire layers: {', '.join(sorted(wire_layers)) or 'none (not routed)'}")
    return failures, notes


def check_two_engine(die, components, pins, wire_layers, sizes, tolerance):
    failures = []
    notes = []
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    middle = (x0 + x1) / 2
    notes.append(f"outline {width:.3f} x {height:.3f} um, {width * height:.0f} um2")
    if abs(width / height - 2.0) > 2.0 * tolerance:
        failures.append(f"outline ratio {width / height:.4f}, not 2:1")

    engines = {name: value for name, value in components.items() if value[0] == "ldpc_engine"}
    if sorted(engines) != ["u_engine0", "u_engine1"]:
        failures.append(f"engines {sorted(engines)}, expected ['u_engine0', 'u_engine1']")
        return failures, notes
    if "ldpc_engine" not in sizes or "fakeram_256x64" not in sizes:
        raise Unreadable("no LEF gives the size of ldpc_engine and fakeram_256x64")
    engine_width, engine_height = sizes["ldpc_engine"]
    box = {}
    for name, (master, x, y, orient) in engines.items():
        orientation = ORIENTATION.get(orient, orient)
        if orientation != "R0":
            failures.append(f"{name} is {orientation}, expected R0")
        box[name] = (x, y, x + engine_width, y + engine_height)
    e0, e1 = box["u_engine0"], box["u_engine1"]
    if abs(e0[1] - e1[1]) > 1e-3:
        failures.append(f"u_engine0 and u_engine1 are not in one row (y {e0[1]:.3f} and {e1[1]:.3f})")
    if e0[0] >= e1[0]:
        failures.append("u_engine0 is not west of u_engine1")

    ram_width, ram_height = sizes["fakeram_256x64"]
    rams = {name: value for name, value in components.items() if value[0] == "fakeram_256x64"}
    staging = sorted(name for name in rams if "g_staging" in name)
    output = sorted(name for name in rams if "g_output" in name)
    if len(rams) != 9 or len(staging) != 5 or len(output) != 4:
        failures.append(f"{len(rams)} RAMs, {len(staging)} staging and {len(output)} output, expected 9, 5 and 4")
        return failures, notes
    ram_box = {}
    for name, (master, x, y, orient) in rams.items():
        orientation = ORIENTATION.get(orient, orient)
        if orientation not in ("R0", "MY"):
            failures.append(f"{name} is {orientation}, not upright (R0 or MY)")
        ram_box[name] = (x, y, x + ram_width, y + ram_height, orientation)
    band_low = min(value[1] for value in ram_box.values()) - MACRO_HALO_UM
    band_high = max(value[3] for value in ram_box.values()) + MACRO_HALO_UM
    notes.append(f"band {band_low:.3f} to {band_high:.3f} um, {band_high - band_low:.3f} um high")
    if band_high - band_low > ram_height + 2 * MACRO_HALO_UM + 1e-3:
        failures.append(f"the RAMs do not stand in one band ({band_high - band_low:.3f} um high)")
    for name in staging:
        if ram_box[name][2] > middle:
            failures.append(f"staging RAM {name} is not in the west half")
    for name in output:
        if ram_box[name][0] < middle:
            failures.append(f"output RAM {name} is not in the east half")

    # each RAM's pin edge faces logic, not a neighbour
    for name, (left, bottom, right, top, orientation) in ram_box.items():
        if orientation == "R0":
            pin_edge = left
            blockers = [value[2] for other, value in ram_box.items()
                        if other != name and value[2] <= left and value[1] < top and value[3] > bottom]
            space = pin_edge - max(blockers + [x0])
        else:
            pin_edge = right
            blockers = [value[0] for other, value in ram_box.items()
                        if other != name and value[0] >= right and value[1] < top and value[3] > bottom]
            space = min(blockers + [x1]) - pin_edge
        if space - 2 * MACRO_HALO_UM < MIN_PIN_COLUMN_UM:
            failures.append(f"{name} faces {space:.3f} um in front of its pins, under {MIN_PIN_COLUMN_UM} um of logic")

    channels = {
        "channel between engines": e1[0] - e0[2],
        "channel between band and engines": min(e0[1], e1[1]) - band_high,
        "north edge": y1 - max(e0[3], e1[3]),
        "south edge": band_low - y0,
    }
    for name, gap in channels.items():
        notes.append(f"{name} {gap:.3f} um")
        if gap < 0 or gap > MAX_CHANNEL_UM:
            failures.append(f"{name} is {gap:.3f} um, outside 0 to {MAX_CHANNEL_UM} um")
    notes.append(f"strips beside the engines {e0[0] - x0:.3f} and {x1 - e1[2]:.3f} um")

    channel_low, channel_high = band_high, min(e0[1], e1[1])
    sides = [("rd_", "west"), ("cd_", "east"), ("csr_", "south west"), ("scan_", "south west"),
             ("reg_clk", "south west"), ("reg_rst_n", "south west"), ("core_clk", "south"), ("core_rst_n", "south")]
    for prefix, side in sides:
        group = {name: value for name, value in pins.items() if name.startswith(prefix)}
        if not group:
            failures.append(f"no pins named {prefix}*")
        for name, (x, y, layers) in group.items():
            edge = side.split()[0]
            at = {"west": abs(x - x0), "east": abs(x - x1), "south": abs(y - y0)}[edge]
            if at > 1.0:
                failures.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge")
            elif edge in ("west", "east") and not channel_low <= y <= channel_high:
                failures.append(f"pin {name} at y {y:.3f} is outside the channel's mouth, {channel_low:.3f} to {channel_high:.3f} um")
            elif side == "south west" and x > middle:
                failures.append(f"pin {name} at x {x:.3f} is not under the west half")
    if ("ldpc_engine", "core_clk") not in PIN_CENTRES:
        raise Unreadable("the engine's LEF gives no core_clk pin")
    clock_x = sum(value[0] for value in box.values()) / 2 + PIN_CENTRES[("ldpc_engine", "core_clk")][0]
    notes.append(f"engines' clock pins at mean x {clock_x:.3f} um")
    if "core_clk" in pins and abs(pins["core_clk"][0] - clock_x) > 1.0:
        failures.append(f"core_clk at x {pins['core_clk'][0]:.3f}, not below the engines' clock pins at {clock_x:.3f}")

    for name, (x, y, layers) in pins.items():
        for layer in layers:
            if layer not in ALLOWED_LAYERS:
                failures.append(f"pin {name} on {layer}, above M7")
    for layer in sorted(wire_layers - ALLOWED_LAYERS):
        failures.append(f"signal wires on {layer}, above M7")
    notes.append(f"signal wire layers: {', '.join(sorted(wire_layers)) or 'none (not routed)'}")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--rules", choices=("four-engine", "two-engine"), default="four-engine")
    parser.add_argument("--ratio-tolerance", type=float, default=0.01)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    parser.add_argument("--cell-lef", action="append", default=[], help="standard-cell LEF, for the memory clock gates")
    args = parser.parse_args()
    try:
        sizes = macro_sizes(args.lef_files)
        die, components, pins, wire_layers, nets = read_def(args.def_file)
        rules = check_two_engine if args.rules == "two-engine" else check
        failures, notes = rules(die, components, pins, wire_layers, sizes, args.ratio_tolerance)
        cells = check_floorplan.read_lef_cells(args.lef_files + args.cell_lef)
        found, gate_notes = check_floorplan.memory_gates(components, nets, cells, MACRO_HALO_UM, args.stage)
        failures += found
        notes += gate_notes
    except (OSError, Unreadable, check_floorplan.InputError) as error:
        print(f"FAIL cannot check {args.def_file}: {error}")
        return 2
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
