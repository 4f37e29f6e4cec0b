#!/usr/bin/env python3
"""Holds a placed engine and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import struct
import sys
import zlib

import numpy


# spare cells and their tie cells, which the layout adds for metal-only changes
SPARE = re.compile(r"spare_\w+_\d+$")

# memory clock gates and the macro clock pins behind them
GATE = re.compile(r"ICGx5_ASAP7_75t_(R|L|SL)$")
GATE_NAME = re.compile(r".*\.u_(clock|read|write)_gate$")
MEMORY_CLOCKS = ("clk", "rclk", "wclk")

# The clock tree puts each gate 0.5 um outside its macro's halo at the
# pin's height, and the legalizer may shift it by a row or two. A gate's
# clock output must therefore lie within the halo, that clearance, the
# gate's width and two rows of its macro pin.
GATE_CLEARANCE = 0.5
ROW_HEIGHT = 0.27
GATE_ROWS = 2


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_settings(path):
    settings = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    needed = ("utilization", "routing_growth", "max_aspect", "halo", "received_pattern", "decision_pattern", "syndrome_pattern",
              "signal_layers", "max_signal_layer", "max_slvt_share", "scan_chains", "max_chain_length", "synchronizer_first_stage")
    missing = [name for name in needed if name not in settings]
    if missing:
        raise InputError(f"{path} does not set {', '.join(missing)}")
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            pins = {}
            shapes = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = direction.group(1) if direction else ""
                shapes[pin.group(1)] = [[float(value) for value in rect] for rect in
                                        re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))]
            if size is None or kind is None:
                raise InputError(f"{path}: macro {match.group(1)} lacks SIZE or CLASS")
            cells[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                     "class": kind.group(1), "pins": pins, "shapes": shapes}
    return cells


def statements(section):
    """The '- name ... ;' statements of a DEF section, joined to one line each."""
    return [" ".join(part.split()) for part in re.findall(r"^\s*-\s+(.*?);", section, re.M | re.S)]


def read_def(path):
    text = read(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": {}, "nets": {},
              "layers": set(), "supply_pins": set()}

    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, count_x * step_x / scale))

    def section(name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        if not match:
            raise InputError(f"{path}: no {name} section")
        return match.group(1)

    for line in statements(section("COMPONENTS")):
        words = line.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", line)
        layout["components"][words[0]] = {
            "master": words[1],
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    for line in statements(section("PINS")):
        name = line.split()[0]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", line):
            layout["supply_pins"].update(re.findall(r"\+\s+LAYER\s+(\S+)", line))
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
        if not layer or not place:
            layout["pins"][name] = None
            continue
        x, y = int(place.group(2)), int(place.group(3))
        box = [int(value) for value in layer.groups()[1:]]
        orient = place.group(4)
        if orient in ("S", "FS"):
            box = [-box[2], -box[3], -box[0], -box[1]]
        elif orient not in ("N", "FN"):
            raise InputError(f"{path}: pin {name} has orientation {orient}")
        layout["pins"][name] = {"layer": layer.group(1),
                                "box": [(x + box[0]) / scale, (y + box[1]) / scale, (x + box[2]) / scale, (y + box[3]) / scale]}
        layout["layers"].add(layer.group(1))

    for line in statements(section("NETS")):
        name = line.split()[0]
        connections = re.split(r"\+\s", line, maxsplit=1)[0]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        layout["layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line))

    special = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if special:
        layout["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1)))
    return layout


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def box_of(component, cells):
    x, y, orient = component["place"]
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def union_area(boxes, clip):
    xs = sorted({clip[0], clip[2], *[b[0] for b in boxes], *[b[2] for b in boxes]})
    ys = sorted({clip[1], clip[3], *[b[1] for b in boxes], *[b[3] for b in boxes]})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not (clip[0] < cx < clip[2] and clip[1] < cy < clip[3]):
                continue
            if any(b[0] < cx < b[2] and b[1] < cy < b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def local_density(layout, cells, standard, macros, window, picture):
    """Largest share of placeable row area that cells fill in any window of window x window um."""
    step = 0.27
    x0, y0, x1, y1 = layout["die"]
    columns = int(numpy.ceil((x1 - x0) / step))
    lines = int(numpy.ceil((y1 - y0) / step))
    filled = numpy.zeros((lines, columns))
    placeable = numpy.zeros((lines, columns))

    def paint(grid, box, weight=1.0):
        left, bottom, right, top = box
        for line in range(max(0, int((bottom - y0) / step)), min(lines, int(numpy.ceil((top - y0) / step)))):
            cover_y = min(top, y0 + (line + 1) * step) - max(bottom, y0 + line * step)
            if cover_y <= 0:
                continue
            first = max(0, int((left - x0) / step))
            last = min(columns, int(numpy.ceil((right - x0) / step)))
            for column in range(first, last):
                cover_x = min(right, x0 + (column + 1) * step) - max(left, x0 + column * step)
                if cover_x > 0:
                    grid[line, column] += weight * cover_x * cover_y

    for x, y, length in layout["rows"]:
        paint(placeable, [x, y, x + length, y + 0.27])
    for component in standard:
        paint(filled, box_of(component, cells))

    span = max(1, int(round(window / step)))
    def window_sums(grid):
        table = numpy.zeros((lines + 1, columns + 1))
        table[1:, 1:] = grid.cumsum(0).cumsum(1)
        return table[span:, span:] - table[:-span, span:] - table[span:, :-span] + table[:-span, :-span]
    cell_sum = window_sums(filled)
    row_sum = window_sums(placeable)
    counted = row_sum >= 0.3 * (span * step) ** 2
    density = numpy.where(counted, cell_sum / numpy.maximum(row_sum, 1e-9), 0.0)
    worst = numpy.unravel_index(numpy.argmax(density), density.shape)
    worst_place = (x0 + worst[1] * step, y0 + worst[0] * step)

    if picture:
        scale = 4
        share = numpy.where(placeable > 0, filled / numpy.maximum(placeable, 1e-9), numpy.nan)
        smooth = numpy.full((lines, columns), numpy.nan)
        half = span // 2
        smooth[half:half + density.shape[0], half:half + density.shape[1]] = numpy.where(counted, density, numpy.nan)
        rgb = numpy.zeros((lines, columns, 3))
        value = numpy.nan_to_num(numpy.clip(smooth / 0.8, 0, 1))
        rgb[..., 0] = 255 * numpy.clip(2 * value, 0, 1)
        rgb[..., 1] = 255 * numpy.clip(2 - 2 * value, 0, 1)
        rgb[..., 2] = 40
        over = numpy.nan_to_num(smooth) > 0.70
        rgb[over] = [255, 0, 255]
        rgb[numpy.isnan(smooth) & ~numpy.isnan(share)] = [60, 60, 60]
        rgb[numpy.isnan(share)] = [20, 20, 20]
        for macro in macros:
            left, bottom, right, top = box_of(macro, cells)
            rows_in = slice(max(0, int((bottom - y0) / step)), min(lines, int((top - y0) / step)))
            cols_in = slice(max(0, int((left - x0) / step)), min(columns, int((right - x0) / step)))
            rgb[rows_in, cols_in] = [110, 110, 140]
        image = numpy.repeat(numpy.repeat(rgb[::-1], scale, axis=0), scale, axis=1)
        write_png(picture, image)
    return float(density[worst]), worst_place


def trace_chains(layout, cells, settings):
    """Follows each scan_in port through SI to QN, across buffers, to a scan_out port."""
    loads = {}
    for net, terminals in layout["nets"].items():
        for owner, pin in terminals:
            loads.setdefault(net, []).append((owner, pin))
    net_of = {}
    for net, terminals in layout["nets"].items():
        for owner, pin in terminals:
            net_of[(owner, pin)] = net

    def follow(net):
        """The next scan input or scan output port reached from a net, through buffers and inverters."""
        seen = set()
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                master = layout["components"][owner]["master"]
                if master.startswith("SDFH") and pin == "SI":
                    return ("flop", owner)
                if re.match(r"(BUF|INV|HB)\w*_ASAP7", master) and cells[master]["pins"].get(pin) == "INPUT":
                    for out, direction in cells[master]["pins"].items():
                        if direction == "OUTPUT" and (owner, out) in net_of:
                            frontier.append(net_of[(owner, out)])
        return None

    chains = []
    for index in range(int(settings["scan_chains"])):
        port = f"scan_in[{index}]"
        start = next((net for net, terms in layout["nets"].items() if ("PIN", port) in terms), None)
        if start is None:
            chains.append((port, [], None))
            continue
        flops = []
        found = follow(start)
        while found and found[0] == "flop" and len(flops) < 100000:
            flops.append(found[1])
            output = net_of.get((found[1], "QN"))
            found = follow(output) if output else None
        chains.append((port, flops, found[1] if found and found[0] == "port" else None))
    return chains


def pin_centre(placement, cell, pin):
    """Centre of a cell pin's shapes, with the instance's place and orientation."""
    master, x, y, orient = placement
    rects = cell["shapes"].get(pin)
    if not rects:
        raise InputError(f"the LEF of {master} has no shapes for pin {pin}")
    across = (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2
    up = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2
    mirrors = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    if orient not in mirrors:
        raise InputError(f"an instance of {master} is {orient}, which the pin check does not read")
    mirror_x, mirror_y = mirrors[orient]
    return (x + (cell["width"] - across if mirror_x else across), y + (cell["height"] - up if mirror_y else up))


def memory_gates(placements, nets, cells, halo, stage):
    """Each macro clock pin driven by a memory gate of its own and, after the clock tree, the gate's distance from it."""
    faults = []
    notes = []
    net_of = {terminal: net for net, terminals in nets.items() for terminal in terminals}

    def is_gate(owner):
        return owner in placements and GATE.match(placements[owner][0]) is not None

    def is_antenna(owner):
        return owner in placements and "ANTENNA" in cells.get(placements[owner][0], {}).get("class", "")

    clock_pins = [(name, pin) for name, placement in sorted(placements.items())
                  if cells.get(placement[0], {}).get("class") == "BLOCK"
                  for pin in MEMORY_CLOCKS if pin in cells[placement[0]]["pins"]]
    others = {terminal: [other for other in nets.get(net_of.get(terminal), [])
                         if other != terminal and not is_antenna(other[0])] for terminal in clock_pins}
    named = sorted(name for name in placements if is_gate(name) and GATE_NAME.match(name.replace("\\", "")))
    if not named and not any(is_gate(owner) and pin == "GCLK" for terminals in others.values() for owner, pin in terminals):
        notes.append(f"no memory clock gates on the {len(clock_pins)} macro clock pins")
        return faults, notes

    # pairs from the nets
    paired = {}
    driving = set()
    for terminal in clock_pins:
        label = "/".join(terminal)
        if terminal not in net_of:
            faults.append(f"{label} is on no net")
            continue
        gates = [owner for owner, pin in others[terminal] if is_gate(owner) and pin == "GCLK"]
        driving.update(gates)
        if not others[terminal]:
            faults.append(f"{label} has no driver")
            continue
        if not gates:
            outputs = sorted(others[terminal], key=lambda other: cells.get(placements.get(other[0], ("",))[0], {})
                             .get("pins", {}).get(other[1]) != "OUTPUT")
            faults.append(f"{label} is driven by no memory clock gate, its net holding {len(outputs)} more pins, "
                          f"such as {'/'.join(outputs[0])}")
            continue
        if len(gates) > 1:
            faults.append(f"{label} is driven by {len(gates)} memory clock gates, {', '.join(gates)}")
            continue
        extra = [other for other in others[terminal] if other != (gates[0], "GCLK")]
        if extra:
            faults.append(f"gate {gates[0]} drives {label} and {len(extra)} more pins, such as {'/'.join(extra[0])}")
            continue
        paired[gates[0]] = terminal
    for gate in named:
        if gate not in driving:
            faults.append(f"memory gate {gate} drives no macro clock pin")
    if stage == "placed":
        notes.append(f"{len(paired)} of {len(clock_pins)} macro clock pins each behind a memory gate of its own, "
                     f"whose distances are judged after the clock tree places the gates")
        return faults, notes

    # distances after the clock tree
    worst = 0.0
    limit = 0.0
    for gate, (macro, pin) in sorted(paired.items()):
        master = placements[gate][0]
        if master not in cells:
            raise InputError(f"no LEF for {master}")
        gate_x, gate_y = pin_centre(placements[gate], cells[master], "GCLK")
        pin_x, pin_y = pin_centre(placements[macro], cells[placements[macro][0]], pin)
        distance = abs(gate_x - pin_x) + abs(gate_y - pin_y)
        limit = halo + GATE_CLEARANCE + cells[master]["width"] + GATE_ROWS * ROW_HEIGHT
        worst = max(worst, distance)
        notes.append(f"{gate}/GCLK to {macro}/{pin}: {distance:.3f} um (x {gate_x - pin_x:+.3f}, y {gate_y - pin_y:+.3f})")
        if distance > limit + 1e-9:
            faults.append(f"memory gate {gate} is {distance:.3f} um from {macro}/{pin}, over {limit:.3f} um")
    if paired:
        notes.append(f"{len(paired)} of {len(clock_pins)} macro clock pins each behind a memory gate of its own, the farthest "
                     f"{worst:.3f} um away (limit {limit:.3f} um: halo, {GATE_CLEARANCE} um clearance, gate width and {GATE_ROWS} rows)")
    return faults, notes


def check(def_path, settings_path, lefs, picture, stage="placed"):
    settings = read_settings(settings_path)
    cells = read_lef_cells(lefs)
    layout = read_def(def_path)
    faults = []
    notes = []

    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in cells})
    if unknown:
        raise InputError(f"no LEF for {', '.join(unknown)}")
    unplaced = [name for name, c in layout["components"].items() if c["place"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
        return faults, notes

    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if not layout["rows"]:
        raise InputError(f"{def_path} has no rows")
    core = [min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + 0.27]

    # outline
    aspect = max(width, height) / min(width, height)
    notes.append(f"outline {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if aspect > float(settings["max_aspect"]) + 1e-9:
        faults.append(f"aspect {aspect:.3f} over {settings['max_aspect']}")

    # macros, halos and utilization
    macros = {name: c for name, c in layout["components"].items() if cells[c["master"]]["class"] == "BLOCK"}
    standard = {name: c for name, c in layout["components"].items()
                if cells[c["master"]]["class"].startswith("CORE") and "SPACER" not in cells[c["master"]]["class"]
                and not c["master"].startswith(("DECAP", "FILLER"))}
    halo_limit = float(settings["halo"])
    keepouts = []
    for name, macro in sorted(macros.items()):
        box = box_of(macro, cells)
        halo = macro["halo"]
        if halo is None:
            faults.append(f"macro {name} has no halo")
            halo = [0, 0, 0, 0]
        elif max(halo) > halo_limit + 1e-9:
            faults.append(f"macro {name} has a halo of {max(halo):.3f} um, over {halo_limit}")
        keepouts.append([box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]])
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            faults.append(f"macro {name} lies outside the die")
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keepouts, core)
    spares = {name for name, c in layout["components"].items() if SPARE.match(name.replace("\\", ""))}
    def area(members):
        return sum(cells[c["master"]]["width"] * cells[c["master"]]["height"] for c in members)
    cell_area = area(standard.values())
    spare_area = area(layout["components"][name] for name in spares)
    utilization = (cell_area - spare_area) / free
    # The target holds for the routed engine; a placed one has the tree and
    # repairs still to come. It is judged without the spare cells, which the
    # outline was not sized for.
    target = float(settings["utilization"])
    if stage == "placed":
        target /= float(settings["routing_growth"])
    notes.append(f"{len(standard) - len(spares)} standard cells and {len(spares)} spare and tie cells, "
                 f"{cell_area - spare_area:.1f} and {spare_area:.1f} um2 over {free:.1f} um2 outside macros and halos: "
                 f"utilization {100 * utilization:.1f}% without spares, {100 * cell_area / free:.1f}% with them")
    if abs(utilization - target) > 0.01 + 1e-9:
        faults.append(f"utilization {100 * utilization:.1f}% without spares, not {100 * target:.1f}% +-1 ({stage})")

    # threshold flavours
    logic = [c for name, c in standard.items() if name not in spares and "WELLTAP" not in cells[c["master"]]["class"]]
    slvt = sum(1 for c in logic if c["master"].endswith("_SL"))
    share = slvt / max(1, len(logic))
    notes.append(f"{slvt} of {len(logic)} instances SLVT ({100 * share:.1f}%)")
    if share > float(settings["max_slvt_share"]) + 1e-9:
        faults.append(f"SLVT share {100 * share:.1f}%, over {100 * float(settings['max_slvt_share']):.0f}%")

    # pairs and orientations
    def named(pattern):
        return sorted((name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)),
                      key=lambda name: [int(n) for n in re.findall(r"\d+", name)])
    received = named(settings["received_pattern"])
    decision = named(settings["decision_pattern"])
    syndrome = named(settings["syndrome_pattern"])
    if (len(received), len(decision), len(syndrome)) != (5, 5, 4):
        faults.append(f"found {len(received)} received, {len(decision)} decision and {len(syndrome)} syndrome macros, not 5, 5 and 4")
    corners = {"north": 0, "south-west": 0, "south-east": 0}
    for rx, dec in zip(received, decision):
        rx_box, dec_box = box_of(macros[rx], cells), box_of(macros[dec], cells)
        if macros[rx]["place"][2] != "FN":
            faults.append(f"{rx} is {macros[rx]['place'][2]}, not MY (FN)")
        if macros[dec]["place"][2] != "N":
            faults.append(f"{dec} is {macros[dec]['place'][2]}, not R0 (N)")
        if not (rx_box[2] < dec_box[0] and abs(rx_box[1] - dec_box[1]) < 1e-3):
            faults.append(f"{rx} and {dec} do not face each other across a channel")
            continue
        notes.append(f"pair {rx} / {dec}: channel {dec_box[0] - rx_box[2]:.3f} um")
        edge = 1.0
        if y1 - rx_box[3] < edge:
            corners["north"] += 1
        elif rx_box[1] - y0 < edge and rx_box[0] - x0 < edge:
            corners["south-west"] += 1
        elif dec_box[1] - y0 < edge and x1 - dec_box[2] < edge:
            corners["south-east"] += 1
    if corners != {"north": 3, "south-west": 1, "south-east": 1}:
        faults.append(f"codeword pairs along the north edge, south-west and south-east: {corners}, not 3, 1 and 1")
    for first, second in zip(syndrome[0::2], syndrome[1::2]):
        if macros[first]["place"][2] != "FN" or macros[second]["place"][2] != "N":
            faults.append(f"{first} and {second} are {macros[first]['place'][2]} and {macros[second]['place'][2]}, not MY and R0")

    # memory clock gates
    placements = {name: (c["master"], *c["place"]) for name, c in layout["components"].items()}
    found, gate_notes = memory_gates(placements, layout["nets"], cells, halo_limit, stage)
    faults.extend(found)
    notes.extend(gate_notes)

    # ports
    middle = (x0 + x1) / 2
    for name, pin in sorted(layout["pins"].items()):
        if pin is None:
            faults.append(f"port {name} is not placed")
            continue
        left, bottom, right, top = pin["box"]
        centre = (left + right) / 2
        if abs(bottom - y0) > 1e-3:
            faults.append(f"port {name} is not on the south edge")
        elif name.startswith("ld_") and centre >= middle:
            faults.append(f"load port {name} at x = {centre:.3f} um is not in the west half")
        elif name.startswith("ul_") and centre <= middle:
            faults.append(f"unload port {name} at x = {centre:.3f} um is not in the east half")
        elif name == "core_clk" and abs(centre - middle) > 0.5:
            faults.append(f"core_clk at x = {centre:.3f} um is not at the centre ({middle:.3f} um)")
    if "core_clk" not in layout["pins"]:
        faults.append("no core_clk port")

    # layers
    limit = layer_number(settings["max_signal_layer"])
    top_of_range = layer_number(settings["signal_layers"].split("-")[-1])
    if limit is None or limit > 6 or top_of_range is None or top_of_range > limit:
        faults.append(f"signal layers {settings['signal_layers']} and limit {settings['max_signal_layer']} go beyond M6")
    high = sorted(layer for layer in layout["layers"] if (layer_number(layer) or 0) > 6)
    if high:
        faults.append(f"pins or signal wires on {', '.join(high)}, above M6")
    high_supply = sorted(layer for layer in layout.get("supply_layers", set()) if (layer_number(layer) or 0) > 6)
    if high_supply:
        faults.append(f"supply wires on {', '.join(high_supply)}, above M6")
    if layout["supply_pins"] != {settings.get("supply_pin_layer", "M6")}:
        faults.append(f"supply pins on {', '.join(sorted(layout['supply_pins'])) or 'no layer'}, not {settings.get('supply_pin_layer', 'M6')}")

    # scan chains
    flops = {name for name, c in layout["components"].items() if c["master"].startswith("SDFH") and name not in spares}
    plain = sorted(name for name, c in layout["components"].items() if re.match(r"(DFF|DHL|DLL)", c["master"]))
    if plain:
        faults.append(f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")
    chained = set()
    limit_length = int(settings["max_chain_length"])
    for port, members, end in trace_chains(layout, cells, settings):
        notes.append(f"chain {port}: {len(members)} flops, ends at {end}")
        expected = port.replace("scan_in", "scan_out")
        if end != expected:
            faults.append(f"chain from {port} ends at {end}, not {expected}")
        if len(members) > limit_length:
            faults.append(f"chain from {port} holds {len(members)} flops, over {limit_length}")
        if members and fnmatch.fnmatchcase(members[-1].replace("\\", ""), settings["synchronizer_first_stage"]):
            faults.append(f"chain from {port} ends on a synchronizer's first stage, {members[-1]}")
        twice = chained & set(members)
        if twice:
            faults.append(f"{len(twice)} flops sit on two chains")
        chained.update(members)
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    spare_flops = {name for name in spares if layout["components"][name]["master"].startswith("SDFH")}
    notes.append(f"{len(spare_flops - chained)} of {len(spare_flops)} spare flops off the chains")
    if spare_flops & chained:
        faults.append(f"{len(spare_flops & chained)} spare flops are on a chain, such as {sorted(spare_flops & chained)[0]}")

    # local density, judged at placement
    worst, place = local_density(layout, cells, standard.values(), list(macros.values()), 10.0, picture)
    notes.append(f"highest local density {100 * worst:.1f}% in the 10 um window at ({place[0]:.1f}, {place[1]:.1f}) um")
    if stage == "placed" and worst > 0.70:
        faults.append(f"local density {100 * worst:.1f}% at ({place[0]:.1f}, {place[1]:.1f}) um, over 70%")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--list", default="flow/memories.json")
    parser.add_argument("--density-picture")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    args = parser.parse_args()
    try:
        if "FLOW_HOME" not in os.environ:
            raise InputError("FLOW_HOME is not set")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        memory_list = __import__("json").loads(read(args.list))
        lefs += [os.path.join(platform, shape["lef"]) for shape in memory_list["shapes"] if shape["usable"]]
        faults, notes = check(args.def_file, args.settings, lefs, args.density_picture, args.stage)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("FAIL" if faults else "PASS", args.def_file)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
