#!/usr/bin/env python3
"""Figures of the integration notes as read from the hand-off views, beside
the same figures timed on the routed netlists."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# port groups of the arcs of each level: clock, the arcs of the view and the
# ports' names, as the sessions name and time them
INPUT = ("setup", "hold")
OUTPUT = ("clock to output", "early clock to output")
GROUPS = {
    "ldpc_top": {
        "rd_in": ("core_clk", INPUT, r"rd_(valid|last|data\[\d+\])"),
        "rd_out": ("core_clk", OUTPUT, r"rd_ready"),
        "cd_in": ("core_clk", INPUT, r"cd_ready"),
        "cd_out": ("core_clk", OUTPUT, r"cd_(valid|last|fail|data\[\d+\]|passes\[\d+\])"),
        "csr_in": ("reg_clk", INPUT, r"csr_(req|we|addr\[\d+\]|wdata\[\d+\])"),
        "csr_out": ("reg_clk", OUTPUT, r"csr_(ack|rdata\[\d+\])"),
        # the constraints take the resets' hold checks off, so the view has none
        "core_reset_in": ("core_clk", ("setup",), r"core_rst_n"),
        "reg_reset_in": ("reg_clk", ("setup",), r"reg_rst_n"),
        # scan groups by top_scan_groups, which reads the chain count
        "scan_in": None,
        "scan_in_reg": None,
        "scan_out": None,
        "scan_out_reg": None,
        "scan_en_in": ("core_clk", INPUT, r"scan_en"),
        "scan_en_in_reg": ("reg_clk", INPUT, r"scan_en"),
    },
    "ldpc_engine": {
        "ld_in": ("core_clk", INPUT, r"ld_(valid|last|data\[\d+\])"),
        "ld_out": ("core_clk", OUTPUT, r"ld_ready"),
        "ul_in": ("core_clk", INPUT, r"ul_ready"),
        "ul_out": ("core_clk", OUTPUT, r"ul_(valid|last|fail|data\[\d+\]|passes\[\d+\])"),
        "cfg_in": ("core_clk", INPUT, r"cfg_\w+\[\d+\]"),
        "status_out": ("core_clk", OUTPUT, r"st_idle"),
        "core_reset_in": ("core_clk", INPUT, r"core_rst_n"),
        "scan_in": ("core_clk", INPUT, r"scan_in\[\d+\]"),
        "scan_out": ("core_clk", OUTPUT, r"scan_out\[\d+\]"),
        "scan_en_in": ("core_clk", INPUT, r"scan_en"),
    },
}

def top_scan_groups(lef):
    """The top's scan groups: the last chain is its reg_clk chain, and every
    other chain is on core_clk."""
    bits = [int(bit) for bit in re.findall(r"^\s*PIN\s+scan_in\[(\d+)\]", read_text(lef), re.M)]
    if not bits:
        raise InputError(f"{lef}: no scan_in pins")
    last = max(bits)
    core = "|".join(str(bit) for bit in range(last))
    GROUPS["ldpc_top"].update({
        "scan_in": ("core_clk", INPUT, rf"scan_in\[({core})\]"),
        "scan_in_reg": ("reg_clk", INPUT, rf"scan_in\[{last}\]"),
        "scan_out": ("core_clk", OUTPUT, rf"scan_out\[({core})\]"),
        "scan_out_reg": ("reg_clk", OUTPUT, rf"scan_out\[{last}\]"),
    })


# the side of each arc in the sessions, whether its worst is the largest,
# and whether the view carries the OCV derate; the views' clock to output
# arcs are written without it
SIDES = {"setup": ("max", True, True), "hold": ("min", True, True),
         "clock to output": ("max", True, False), "early clock to output": ("min", False, False)}

# The arcs are read where the sessions time them: zero slew at every input
# and 10 fF at every output, the load of the constraints. A view's output
# pin carries the capacitance of the level's own wire from its port buffer
# to the pin, and a timing tool adds it to the net that the pin drives, so
# an output's tables are read at 10 fF more than that capacitance.
LOAD = 10.0
CONDITIONS = {
    "related_pin_transition": 0.0,
    "constrained_pin_transition": 0.0,
    "input_net_transition": 0.0,
    "total_output_net_capacitance": LOAD,
}

# differences above this share are explained in the notes
TOLERANCE = 0.01


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<close>\})|(?P<kind>[A-Za-z_][\w.]*)\s*"
    r"(?:\((?P<arguments>[^)]*)\)\s*(?P<end>[{;])?|:\s*(?P<value>[^;]*);))",
    re.S)


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", "")
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise InputError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        if match["close"]:
            stack.pop()
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
        elif match["value"] is not None:
            stack[-1].attributes[match["kind"]] = unquote(match["value"])
        elif match["end"] == "{":
            group = Group(match["kind"], unquote(match["arguments"]))
            stack[-1].children.append(group)
            stack.append(group)
        else:
            stack[-1].attributes[match["kind"]] = match["arguments"]
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in unquote(text).replace('"', "").replace(" ", "").split(",") if value]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = 0
    while index < len(points) - 2 and points[index + 1] < at:
        index += 1
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


def table_value(library, table, conditions=CONDITIONS):
    """The value of a table at the conditions of the sessions."""
    if table.name == "scalar":
        return numbers(table.attributes["values"])[0]
    templates = {group.name: group for group in library.find("lu_table_template")}
    if table.name not in templates:
        raise InputError(f"no table template {table.name}")
    template = templates[table.name]
    axes = []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable not in conditions:
            raise InputError(f"template {table.name} varies with {variable}")
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        axes.append((numbers(index), conditions[variable]))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.attributes["values"])]
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0], axes[0][1])
    (first, at_first), (second, at_second) = axes
    return interpolate(first, [interpolate(second, row, at_second) for row in rows], at_first)


def arc_value(library, timing, kinds, pick=max, conditions=CONDITIONS):
    values = [table_value(library, table, conditions) for kind in kinds for table in timing.find(kind)]
    if not values:
        raise InputError(f"an arc of {timing.attributes.get('timing_type')} has no {' or '.join(kinds)} table")
    return pick(values)


def output_conditions(path, pin):
    if "capacitance" not in pin.attributes:
        raise InputError(f"{path}: output {pin.name} has no capacitance")
    return dict(CONDITIONS, total_output_net_capacitance=LOAD + float(pin.attributes["capacitance"]))


def view_figures(path, groups):
    """Worst arc of each group and kind, and the clock tree paths."""
    library = read_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise InputError(f"{path} holds {len(cells)} cells")
    worst = {}
    trees = {}
    for pin in cells[0].walk("pin"):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            # the groups with a condition hold the early clock to output
            early = "sdf_cond" in timing.attributes
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                trees[(pin.name, kind)] = arc_value(library, timing, ("cell_rise",))
                continue
            for group, (group_clock, roles, pattern) in groups.items():
                if not re.fullmatch(pattern, pin.name) or clock != group_clock:
                    continue
                if kind == "setup_rising":
                    role, value = "setup", arc_value(library, timing, ("rise_constraint", "fall_constraint"))
                elif kind == "hold_rising":
                    role, value = "hold", arc_value(library, timing, ("rise_constraint", "fall_constraint"))
                elif kind == "rising_edge" and early:
                    role, value = "early clock to output", -arc_value(library, timing, ("cell_rise", "cell_fall"), min,
                                                                      output_conditions(path, pin))
                elif kind == "rising_edge":
                    role, value = "clock to output", arc_value(library, timing, ("cell_rise", "cell_fall"), max,
                                                               output_conditions(path, pin))
                else:
                    raise InputError(f"{path}: {pin.name} has an arc of {kind} to {clock}")
                if role not in roles:
                    raise InputError(f"{path}: {pin.name} has a {role} arc, which its group should not have")
                if (group, role) not in worst or value > worst[(group, role)][0]:
                    worst[(group, role)] = (value, pin.name)
    missing = [f"{group} {role}" for group, (_, roles, _) in groups.items() for role in roles
               if (group, role) not in worst]
    if missing:
        raise InputError(f"{path} has no arc of {', '.join(missing)}")
    return {key: (value if SIDES[key[1]][1] else -value, port) for key, (value, port) in worst.items()}, trees


def clock_tree_paths(path, slew):
    """The engine's shortest and longest clock tree path at the slew at its clock pin."""
    library = read_liberty(path)
    paths = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        tables = [timing.find("cell_rise")[0] for pin in library.walk("pin") if pin.name == "core_clk"
                  for timing in pin.find("timing") if timing.attributes.get("timing_type") == kind]
        if len(tables) != 1:
            raise InputError(f"{path} has {len(tables)} {kind} arcs at core_clk")
        templates = {group.name: group for group in library.find("lu_table_template")}
        template = templates[tables[0].name]
        if template.attributes.get("variable_1") != "input_net_transition":
            raise InputError(f"{path}: {kind} does not vary with the input slew")
        index = numbers(tables[0].attributes.get("index_1", template.attributes["index_1"]))
        paths.append(interpolate(index, numbers(tables[0].attributes["values"]), slew))
    return tuple(paths)


# abstract and layout pins

EDGES = ("west", "south", "east", "north")


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = [side for side, touches in
             (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    if len(sides) != 1:
        raise InputError(f"a pin at {box} touches {len(sides)} edges")
    return sides[0]


def lef_pins(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise InputError(f"{path} has no SIZE")
    width, height = float(size[1]), float(size[2])
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match[1], match[2]
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if len(shapes) != 1:
            raise InputError(f"{path}: pin {name} has {len(shapes)} shapes")
        layer, *box = shapes[0]
        pins[name] = (layer, tuple(float(value) for value in box))
    return width, height, pins


def def_pins(path):
    pins = {}
    width = height = None
    units = None
    inside = False
    current = None
    layer = offset = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                width, height = corners[2], corners[3]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                started = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if started:
                    current = started[1]
                    continue
                shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if shape:
                    layer, offset = shape[1], [float(value) for value in shape.group(2, 3, 4, 5)]
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", line)
                if placed and current:
                    x, y = float(placed[1]), float(placed[2])
                    box = (x + offset[0], y + offset[1], x + offset[2], y + offset[3])
                    pins[current] = (layer, tuple(value / units for value in box))
                    current = None
    if units is None or width is None or not pins:
        raise InputError(f"{path} has no units, die area or pins")
    return width / units, height / units, pins


def def_straps(path, layers):
    """Width, count, first and last centre and pitches of each net's straps on each layer."""
    text = read_text(path)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise InputError(f"{path} has no SPECIALNETS")
    straps = {}
    for entry in special[1].split(";"):
        net = re.match(r"\s*-\s+(\S+)", entry)
        if not net:
            continue
        pattern = r"(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
        for layer, width, x0, y0, x1, y1 in re.findall(pattern, entry):
            if layer not in layers:
                continue
            vertical = x1 == "*" or x0 == x1
            centre = int(x0) if vertical else int(y0)
            span = (int(y0), int(y0 if y1 == "*" else y1)) if vertical else (int(x0), int(x0 if x1 == "*" else x1))
            key = (layer, net[1], int(width) / units, "vertical" if vertical else "horizontal")
            straps.setdefault(key, {}).setdefault(centre, []).append(span)
    summary = []
    for (layer, net, width, direction), by_centre in sorted(straps.items()):
        centres = sorted(by_centre)
        pitches = sorted({centre - previous for previous, centre in zip(centres, centres[1:])})
        low = min(min(span) for spans in by_centre.values() for span in spans)
        high = max(max(span) for spans in by_centre.values() for span in spans)
        summary.append((layer, net, direction, width, len(centres), centres[0] / units, centres[-1] / units,
                        [pitch / units for pitch in pitches], low / units, high / units))
    return summary


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_summary(width, height, pins):
    summary = {}
    for name, (layer, box) in pins.items():
        edge = edge_of(box, width, height)
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        entry = summary.setdefault(edge, {"count": 0, "layers": set(), "low": along, "high": along, "buses": {}})
        entry["count"] += 1
        entry["layers"].add(layer)
        entry["low"] = min(entry["low"], along)
        entry["high"] = max(entry["high"], along)
        bus = entry["buses"].setdefault(bus_name(name), {"count": 0, "low": along, "high": along})
        bus["count"] += 1
        bus["low"] = min(bus["low"], along)
        bus["high"] = max(bus["high"], along)
    return summary


# session figures

def read_session(path, groups):
    figures = {"latency": {}, "arc": {}, "reference": {}, "pin": {}, "tree": {}, "span": {}}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields or fields[0] == "session":
            continue
        if fields[0] == "arc" and len(fields) == 6:
            figures["arc"][(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
        elif fields[0] == "reference" and len(fields) == 5:
            figures["reference"][fields[1]] = (fields[2], float(fields[4]))
        elif fields[0] == "latency" and fields[1] == "nominal" and fields[4] == "arrival" and len(fields) == 12 \
                and fields[6::2] == ["early", "late", "slew"]:
            figures["pin"][fields[3].split("/")[0]] = dict(zip(fields[4::2], map(float, fields[5::2])))
        elif fields[0] == "latency" and fields[1] == "span" and len(fields) == 8 and fields[4::2] == ["early", "late"]:
            figures["span"][fields[3]] = (float(fields[5]), float(fields[7]))
        elif fields[0] == "latency" and fields[1] == "nominal" and fields[4] == "count":
            figures["latency"][(fields[2], fields[3])] = dict(zip(fields[4::2], map(float, fields[5::2])))
        elif fields[0] == "latency" and fields[1] == "derated":
            figures["tree"][(fields[2], fields[3])] = (float(fields[5]), float(fields[7]))
        else:
            raise InputError(f"{path}: cannot read '{line}'")
    expected = {(timing, group, side) for timing in ("nominal", "derated") for group in groups for side in ("max", "min")}
    if set(figures["arc"]) != expected:
        raise InputError(f"{path} gives {len(figures['arc'])} arcs, not the {len(expected)} of its groups")
    return figures


def arc_lines(level, corner, view, sessions, larger):
    """The worst arc of each group and kind in the view, beside the sessions'
    derated figures and the last session's nominal one."""
    names = " and ".join(name for name, _ in sessions)
    lines = ["", f"arcs of {level} at the {corner} corner, ps: {level}_{corner}.lib, outputs at {LOAD:g} fF beyond "
             f"the pin's own capacitance, beside {names}, with the 5% OCV derate and, for {sessions[-1][0]}, without it"]
    columns = "".join(f" {name:>8}" for name, _ in sessions)
    lines.append(f"{'ports':15} {'arc':22} {'view':>8}{columns} {'no OCV':>8} {'to ' + sessions[-1][0]:>9} "
                 f"{'to no OCV':>10}  worst port (view, {sessions[-1][0]})")
    for group, (_, roles, _) in GROUPS[level].items():
        for role in roles:
            side = SIDES[role][0]
            value, port = view[(group, role)]
            timed = [figures["arc"][("derated", group, side)] for _, figures in sessions]
            flat_value, flat_port = timed[-1]
            nominal = sessions[-1][1]["arc"][("nominal", group, side)][0]
            share = difference(value, flat_value)
            columns = "".join(f" {figure:8.1f}" for figure, _ in timed)
            lines.append(f"{group:15} {role:22} {value:8.1f}{columns} {nominal:8.1f} {100 * share:8.1f}% "
                         f"{100 * difference(value, nominal):9.1f}%  {port}, {flat_port}")
            derated = SIDES[role][2]
            if difference(value, flat_value if derated else nominal) > TOLERANCE:
                larger.append(f"{level} {corner} {group} {role}: view {value:.1f} ps, {sessions[-1][0]} "
                              f"{'with' if derated else 'without'} OCV {flat_value if derated else nominal:.1f} ps")
    return lines


def difference(view, timed):
    return abs(view - timed) / max(abs(timed), 1e-9)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--sessions", required=True, help="folder of the sessions' figures, SESSION_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--output", help="file for the tables, besides the standard output")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    sessions = Path(arguments.sessions)
    lines = []
    larger = []

    top_scan_groups(handoff / "ldpc_top" / "ldpc_top.lef")

    # pins by edge, from the abstract and from the routed layout
    width, height, pins = lef_pins(handoff / "ldpc_top" / "ldpc_top.lef")
    view_edges = pin_summary(width, height, pins)
    layout_width, layout_height, layout = def_pins(arguments.layout)
    layout_edges = pin_summary(layout_width, layout_height, layout)
    lines.append(f"pins by edge, ldpc_top.lef ({width:g} by {height:g} um) and the routed DEF")
    lines.append(f"{'edge':6} {'pins':>5} {'DEF':>5} {'layers':8} {'span (um)':>20}")
    for edge in EDGES:
        entry = view_edges.get(edge, {"count": 0, "layers": set(), "low": 0, "high": 0, "buses": {}})
        other = layout_edges.get(edge, {"count": 0})
        span = f"{entry['low']:.3f} to {entry['high']:.3f}" if entry["count"] else "-"
        lines.append(f"{edge:6} {entry['count']:5d} {other['count']:5d} {','.join(sorted(entry['layers'])):8} {span:>20}")
        for name, bus in sorted(entry["buses"].items(), key=lambda item: item[1]["low"]):
            lines.append(f"  {name:12} {bus['count']:3d} {bus['low']:9.3f} to {bus['high']:.3f}")
    moved = sorted(name for name in pins if name not in layout or pins[name][0] != layout[name][0]
                   or any(abs(a - b) > 0.001 for a, b in zip(pins[name][1], layout[name][1])))
    lines.append(f"{len(pins)} signal pins in the abstract, {len(layout)} in the DEF, "
                 f"{len(moved)} differing{': ' + ', '.join(moved[:8]) if moved else ''}")
    if moved or len(pins) != len(layout):
        larger.append("pins: the abstract and the routed DEF differ")

    supplies = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", read_text(handoff / "ldpc_top" / "ldpc_top.lef"), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", match[2]):
            layers = sorted(set(re.findall(r"LAYER\s+(\S+)", match[2])))
            shapes = len(re.findall(r"\bRECT\b", match[2]))
            supplies.append(f"{match[1]} {shapes} shapes on {','.join(layers)}")
    lines.append("")
    lines.append(f"supply straps of the routed DEF, um; supply pins of the abstract: {'; '.join(supplies)}")
    lines.append(f"{'layer':5} {'net':4} {'direction':10} {'width':>6} {'count':>5} {'centres':>18} {'pitch':>6} {'extent':>18}")
    for layer, net, direction, width, count, first, last, pitches, low, high in def_straps(arguments.layout, ("M8", "M9")):
        pitch = ",".join(f"{value:g}" for value in pitches)
        lines.append(f"{layer:5} {net:4} {direction:10} {width:6.2f} {count:5d} {first:8.2f} to {last:6.2f} {pitch:>6} "
                     f"{low:8.3f} to {high:.3f}")

    for corner in arguments.corners:
        view, trees = view_figures(handoff / "ldpc_top" / f"ldpc_top_{corner}.lib", GROUPS["ldpc_top"])
        top = read_session(sessions / f"top_{corner}.txt", GROUPS["ldpc_top"])
        flat = read_session(sessions / f"flat_{corner}.txt", GROUPS["ldpc_top"])
        lines.extend(arc_lines("ldpc_top", corner, view, [("top", top), ("flat", flat)], larger))

        engine_view, _ = view_figures(handoff / "ldpc_engine" / f"ldpc_engine_{corner}.lib", GROUPS["ldpc_engine"])
        engine = read_session(sessions / f"engine_{corner}.txt", GROUPS["ldpc_engine"])
        lines.extend(arc_lines("ldpc_engine", corner, engine_view, [("flat", engine)], larger))

        lines.append("")
        lines.append(f"clock insertion at the {corner} corner, ps, nominal, midway between early and late")
        lines.append(f"{'clock':9} {'sinks':22} {'top mean':>9} {'min':>7} {'max':>7} {'flat mean':>10} {'min':>7} {'max':>7}")
        for clock, kind in (("core_clk", "registers"), ("core_clk", "memories"), ("reg_clk", "registers")):
            own = top["latency"][(clock, kind)]
            other = flat["latency"][(clock, kind)]
            lines.append(f"{clock:9} {'top ' + kind:22} {own['mean']:9.1f} {own['min']:7.1f} {own['max']:7.1f} "
                         f"{other['mean']:10.1f} {other['min']:7.1f} {other['max']:7.1f}")
        # The engine view's clock tree paths span every clock sink of the
        # engine, its memories' clock pins included, from the earliest early
        # arrival to the latest late one. Its pin's early and late arrivals
        # are added to them and set against the same span timed flat. The
        # flat pin figure is read at the first buffer inside the engine.
        engine_view = handoff / "ldpc_engine" / f"ldpc_engine_{corner}.lib"
        for engine, pin in sorted(top["pin"].items()):
            shortest, longest = clock_tree_paths(engine_view, pin["slew"])
            if engine not in flat["span"] or engine not in flat["pin"]:
                raise InputError(f"flat_{corner}.txt gives no clock sinks of {engine}")
            flat_early, flat_late = flat["span"][engine]
            registers = flat["latency"][("core_clk", f"{engine}/registers")]
            view_early = pin["early"] + shortest
            view_late = pin["late"] + longest
            lines.append(f"{'core_clk':9} {engine + ' pin':22} {pin['arrival']:9.1f} {'':7} {'':7} "
                         f"{flat['pin'][engine]['arrival']:10.1f}   flat at its first buffer")
            lines.append(f"{'core_clk':9} {engine + ' flops':22} {'':9} {'':7} {'':7} "
                         f"{registers['mean']:10.1f} {registers['min']:7.1f} {registers['max']:7.1f}")
            lines.append(f"{'core_clk':9} {engine + ' sinks':22} {'':9} {view_early:7.1f} {view_late:7.1f} "
                         f"{'':10} {flat_early:7.1f} {flat_late:7.1f}   earliest early and latest late, view's own "
                         f"{shortest:.1f} to {longest:.1f} at {pin['slew']:.1f} ps")
            for side, view_value, flat_value in (("earliest", view_early, flat_early), ("latest", view_late, flat_late)):
                if difference(view_value, flat_value) > TOLERANCE:
                    larger.append(f"{corner} {engine} {side} sink: view {view_value:.1f} ps, flat {flat_value:.1f} ps")
        for clock in ("core_clk", "reg_clk"):
            early, late = flat["tree"][(clock, "registers")]
            shortest = trees.get((clock, "min_clock_tree_path"))
            longest = trees.get((clock, "max_clock_tree_path"))
            if shortest is None or longest is None:
                raise InputError(f"ldpc_top_{corner}.lib has no clock tree paths at {clock}")
            nominal = flat["latency"][(clock, "registers")]
            lines.append(f"{clock:9} clock tree paths of the view {shortest:.1f} to {longest:.1f}, top flops flat "
                         f"{nominal['min']:.1f} to {nominal['max']:.1f}, derated {early:.1f} to {late:.1f}")
        for clock in ("core_clk", "reg_clk"):
            pin, arrival = top["reference"][clock]
            lines.append(f"{clock:9} budget reference {pin}: {arrival:.1f}")

    lines.append("")
    if larger:
        lines.append(f"{len(larger)} figures differ by more than {100 * TOLERANCE:g}% from flat timing, "
                     f"with the OCV derate for setup and hold and without it for clock to output:")
        lines.extend(f"  {entry}" for entry in larger)
    else:
        lines.append(f"every arc of the views is within {100 * TOLERANCE:g}% of flat timing")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"integration figures: {error}", file=sys.stderr)
        sys.exit(1)
