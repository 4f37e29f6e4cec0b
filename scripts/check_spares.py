#!/usr/bin/env python3
"""Checks the spare-cell clusters of a routed level and writes their committed list."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from pathlib import Path

import check_floorplan
import check_targets
import eco_patch

ROOT = Path(__file__).resolve().parent.parent

# spare cells as a share of the level's other placed cells
SHARE_RANGE = (0.010, 0.025)

TILE_UM = 50.0
CLOCK_PORTS = ("core_clk", "reg_clk")
CLOCK_PASSING = re.compile(r"(BUF|HB|INV|CKINV|ICG)\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_(R|L|SL)$")
CELL_LINE = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
LIST_COLUMNS = "instance,master,cluster,kind,x_um,y_um,orientation"
ECO_COLUMN = "used"


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def load_definition(path, level):
    try:
        definition = json.loads(Path(path).read_text())
        spec = definition["levels"][level]
        result = {
            "site_radius": float(definition["site_radius_um"]),
            "cover_radius": float(definition["cover_radius_um"]),
            "tie": definition["tie"],
            "tie_fanout": int(definition["tie_fanout"]),
            "cells": [(cell["kind"], cell["master"], int(cell["count"])) for cell in spec["cells"]],
            "named": [(named["name"], list(named["logic"])) for named in spec["named"]],
        }
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no usable definition of {level}: {error}")
    kinds = "|".join(re.escape(kind) for kind, _, _ in result["cells"])
    clusters = "|".join([r"c\d+"] + [re.escape(name) for name, _ in result["named"]])
    result["pattern"] = re.compile(rf"spare_({clusters})_({kinds}|tie)_(\d+)$")
    return result


def synthesized_cells(path):
    """Instance name and master of every standard cell of the synthesized netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    cells = {}
    for line in text.splitlines():
        match = CELL_LINE.match(line)
        if match:
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise InputError(f"{path}: no standard-cell instance found")
    return cells


def read_layout(def_path, level):
    try:
        with open(def_path) as handle:
            head = handle.read(4096)
    except OSError as error:
        raise InputError(f"cannot read {def_path}: {error}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", head, re.M)
    if not design:
        raise InputError(f"{def_path}: no DESIGN statement")
    if design.group(1) != level:
        raise InputError(f"{def_path} holds {design.group(1)}, not {level}")
    try:
        layout = check_floorplan.read_def(def_path)
    except check_floorplan.InputError as error:
        raise InputError(str(error))
    layout["components"] = {plain(name): value for name, value in layout["components"].items()}
    layout["nets"] = {plain(net): [(plain(owner), pin) for owner, pin in terminals]
                      for net, terminals in layout["nets"].items()}
    return layout


def spare_rows(layout, definition):
    """Every spare and tie cell of the layout with its cluster and kind, in a fixed order."""
    order = {name: index for index, (name, _) in enumerate(definition["named"])}
    kinds = {kind: index for index, (kind, _, _) in enumerate(definition["cells"])}
    kinds["tie"] = len(kinds)
    rows = []
    for name, component in layout["components"].items():
        match = definition["pattern"].match(name)
        if not match:
            continue
        cluster, kind, index = match.group(1), match.group(2), int(match.group(3))
        if component["place"] is None:
            raise InputError(f"spare {name} is not placed")
        x, y, orient = component["place"]
        key = (order.get(cluster, len(order)), int(cluster[1:]) if cluster not in order else 0, kinds[kind], index)
        rows.append((key, {"instance": name, "master": component["master"], "cluster": cluster, "kind": kind,
                           "x": x, "y": y, "orientation": orient}))
    return [row for _, row in sorted(rows, key=lambda item: item[0])]


def list_lines(rows, used=None):
    lines = [f"{row['instance']},{row['master']},{row['cluster']},{row['kind']},{row['x']:.3f},{row['y']:.3f},{row['orientation']}"
             for row in rows]
    if used is None:
        return lines
    return [f"{line},{'yes' if row['instance'] in used else 'no'}" for line, row in zip(lines, rows)]


def default_list(args):
    if args.eco:
        return ROOT / "runs" / "spares" / f"{args.level}_eco.csv"
    return ROOT / "runs" / "spares" / f"{args.level}.csv"


def patch_spares(args, rows):
    """The spares that the patch connects, each of which must be a spare of the layout."""
    if not args.eco:
        return None, None
    patch = eco_patch.read_patch(args.eco)
    known = {row["instance"] for row in rows}
    strangers = [name for name in patch.spares() if name not in known]
    if strangers:
        raise InputError(f"{args.eco} uses {strangers[0]}, which is no spare or tie cell of {args.def_file}")
    return patch, set(patch.spares())


def write_list(args):
    definition = load_definition(args.definition, args.level)
    layout = read_layout(args.def_file, args.level)
    rows = spare_rows(layout, definition)
    if not rows:
        raise InputError(f"{args.def_file} holds no spare cells")
    _, used = patch_spares(args, rows)
    output = Path(os.path.relpath(args.output or default_list(args)))
    output.parent.mkdir(parents=True, exist_ok=True)
    header = f"# generated by scripts/check_spares.py list from {args.def_file}; do not edit"
    columns = LIST_COLUMNS
    if used is not None:
        header = f"# generated by scripts/check_spares.py list from {args.def_file} with {args.eco}; do not edit"
        columns = f"{LIST_COLUMNS},{ECO_COLUMN}"
    output.write_text("\n".join([header, columns] + list_lines(rows, used)) + "\n")
    clusters = len({row["cluster"] for row in rows})
    ties = sum(1 for row in rows if row["kind"] == "tie")
    print(f"{output}: {len(rows) - ties} spare cells and {ties} tie cells in {clusters} clusters"
          + (f", {len(used)} used by {args.eco}" if used is not None else ""))
    return 0


def read_list(path, columns=LIST_COLUMNS):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        return None
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0] != columns:
        raise InputError(f"{path}: the column line is not {columns}")
    return body[1:]


class Connectivity:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.net_of = {}
        for net, terminals in layout["nets"].items():
            for terminal in terminals:
                self.net_of[terminal] = net
        self.domains = {}

    def direction(self, owner, pin):
        if owner == "PIN":
            return None
        return self.cells[self.layout["components"][owner]["master"]]["pins"].get(pin)

    def others(self, net, owner, pin):
        return [terminal for terminal in self.layout["nets"].get(net, []) if terminal != (owner, pin)]

    def drivers(self, net):
        found = []
        for owner, pin in self.layout["nets"].get(net, []):
            if owner == "PIN":
                found.append((owner, pin))
            elif owner in self.layout["components"] and self.direction(owner, pin) == "OUTPUT":
                found.append((owner, pin))
        return found

    def domain(self, net):
        """The clock port that a net is fed from, through buffers, inverters and clock gates."""
        path = []
        result = None
        while net is not None and len(path) < 64:
            if net in self.domains:
                result = self.domains[net]
                break
            path.append(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                break
            owner, pin = drivers[0]
            if owner == "PIN":
                result = pin if pin in CLOCK_PORTS else None
                break
            master = self.layout["components"][owner]["master"]
            if not CLOCK_PASSING.match(master):
                break
            inputs = [name for name, direction in self.cells[master]["pins"].items() if direction == "INPUT"]
            source = "CLK" if master.startswith("ICG") else inputs[0] if len(inputs) == 1 else None
            net = self.net_of.get((owner, source))
        for step in path:
            self.domains[step] = result
        return result


def centre(component, cells):
    left, bottom, right, top = check_floorplan.box_of(component, cells)
    return (left + right) / 2, (bottom + top) / 2


def check(args):
    definition = load_definition(args.definition, args.level)
    layout = read_layout(args.def_file, args.level)
    synthesized = synthesized_cells(args.netlist)
    _, lefs = check_targets.kit_lefs()
    for path in args.lef:
        if not Path(path).is_file():
            raise InputError(f"{path} does not exist")
    cells = check_floorplan.read_lef_cells(lefs + args.lef)
    components = layout["components"]
    unknown = sorted({c["master"] for c in components.values()} - set(cells))
    if unknown:
        raise InputError(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = sorted(name for name, c in components.items() if c["place"] is None)
    if unplaced:
        raise InputError(f"{len(unplaced)} components of {args.def_file} are not placed, such as {unplaced[0]}")

    faults = []
    notes = []
    connectivity = Connectivity(layout, cells)
    rows = spare_rows(layout, definition)
    strays = sorted(name for name in components if name.startswith("spare_") and not definition["pattern"].match(name))
    if strays:
        faults.append(f"{len(strays)} instances named like spares fit no cluster or kind, such as {strays[0]}")

    # clusters, each complete
    clusters = {}
    for row in rows:
        clusters.setdefault(row["cluster"], []).append(row)
    numbered = sorted(int(name[1:]) for name in clusters if re.fullmatch(r"c\d+", name))
    expected = [f"c{number:02d}" for number in range(1, max(numbered + [0]) + 1)]
    for name in [name for name, _ in definition["named"]] + expected:
        if name not in clusters:
            span = f", of {expected[0]} to {expected[-1]}" if name in expected else ""
            faults.append(f"cluster {name} is missing{span}")
    complete = {}
    for name, members in clusters.items():
        problems = []
        for kind, master, count in definition["cells"]:
            present = sorted(row["instance"] for row in members if row["kind"] == kind)
            wanted = sorted(f"spare_{name}_{kind}_{index}" for index in range(count))
            if present != wanted:
                problems.append(f"{kind} {len(present)} of {count}")
            wrong = [row["instance"] for row in members if row["kind"] == kind and row["master"] != master]
            if wrong:
                problems.append(f"{wrong[0]} is not a {master}")
        wrong_ties = [row["instance"] for row in members if row["kind"] == "tie" and row["master"] != definition["tie"]]
        if wrong_ties:
            problems.append(f"{wrong_ties[0]} is not a {definition['tie']}")
        if problems:
            faults.append(f"cluster {name} is incomplete: {', '.join(problems)}")
            continue
        points = [centre(components[row["instance"]], cells) for row in members if row["kind"] != "tie"]
        complete[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # counts and share
    spares = {row["instance"]: row for row in rows}
    spare_cells = sum(1 for row in rows if row["kind"] != "tie")
    ties = len(rows) - spare_cells
    standard = [name for name, c in components.items()
                if cells[c["master"]]["class"].startswith("CORE") and "WELLTAP" not in cells[c["master"]]["class"]
                and "SPACER" not in cells[c["master"]]["class"] and not c["master"].startswith(("DECAP", "FILLER"))]
    base = sum(1 for name in standard if name not in spares)
    share = spare_cells / max(1, base)
    notes.append(f"{len(clusters)} clusters, {len(complete)} complete; {spare_cells} spare cells and {ties} tie cells")
    notes.append(f"spare cells {100 * share:.2f}% of the {base} other placed standard cells "
                 f"(taps, fill and decap aside), {100 * (spare_cells + ties) / max(1, base):.2f}% with the tie cells")
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        faults.append(f"spare cells are {100 * share:.2f}% of the placed cells, not within "
                      f"{100 * SHARE_RANGE[0]:.1f}% to {100 * SHARE_RANGE[1]:.1f}%")

    # tied inputs and open outputs, except for the pins that the patch connects
    patch, used = patch_spares(args, rows)
    tie_nets = {}
    flop_domains = {}
    connection_faults = []
    for row in rows:
        name = row["instance"]
        patched = patch.pins(name) if patch else {}
        for pin, direction in cells[row["master"]]["pins"].items():
            net = connectivity.net_of.get((name, pin))
            if pin in patched:
                continue
            if row["kind"] == "tie":
                if direction == "OUTPUT":
                    loads = connectivity.others(net, name, pin) if net else []
                    tie_nets[name] = net
                    if not loads:
                        connection_faults.append(f"{name} ties nothing")
                    elif len(loads) > definition["tie_fanout"]:
                        connection_faults.append(f"{name} ties {len(loads)} inputs, over {definition['tie_fanout']}")
                    for owner, _ in loads:
                        if owner not in spares or spares[owner]["cluster"] != row["cluster"] or spares[owner]["kind"] == "tie":
                            connection_faults.append(f"{name} ties {owner}, which is no spare of cluster {row['cluster']}")
                continue
            if direction == "OUTPUT":
                if net and connectivity.others(net, name, pin):
                    connection_faults.append(f"output {pin} of {name} is connected, on net {net}")
            elif direction == "INPUT" and row["kind"] == "flop" and pin == "CLK":
                flop_domains[name] = connectivity.domain(net) if net else None
                if flop_domains[name] is None:
                    connection_faults.append(f"CLK of {name} is on {net or 'no net'}, which no clock port feeds")
            elif direction == "INPUT":
                drivers = connectivity.drivers(net) if net else []
                driver = spares.get(drivers[0][0]) if len(drivers) == 1 else None
                if not driver or driver["kind"] != "tie" or driver["cluster"] != row["cluster"]:
                    connection_faults.append(f"input {pin} of {name} is on {net or 'no net'}, "
                                             f"not a tie net of cluster {row['cluster']}")
    if connection_faults:
        faults.append(f"{len(connection_faults)} spare connections are wrong: {connection_faults[0]}")
        notes.extend(f"  {fault}" for fault in connection_faults[:10])
    else:
        named = sorted(net for net in tie_nets.values() if net)
        notes.append(f"every spare input tied by a tie cell of its own cluster, every output open; "
                     f"tie nets such as {named[0] if named else 'none'}")
        if patch:
            notes.append(f"except the {sum(len(patch.pins(name)) for name in used)} pins of {len(used)} spares "
                         f"that {args.eco} connects")

    # the patch's taps, connections and new nets
    if patch:
        patch_faults = []
        for net, (driver, pin) in patch.taps.items():
            if net not in layout["nets"]:
                patch_faults.append(f"tapped net {net} is not in the layout")
            elif connectivity.net_of.get((driver, pin)) != net:
                patch_faults.append(f"tapped net {net} is not driven by {driver}/{pin}")
        for cell, pin, net in patch.connects:
            found = connectivity.net_of.get((cell, pin))
            if found != net:
                patch_faults.append(f"{cell}/{pin} is on {found or 'no net'}, not on {net} as the patch says")
        for net in patch.nets:
            wanted = patch.terminals(net)
            present = sorted(layout["nets"].get(net, []))
            extra = [f"{owner}/{pin}" for owner, pin in present if (owner, pin) not in wanted]
            if net not in layout["nets"]:
                patch_faults.append(f"new net {net} is not in the layout")
            elif extra:
                patch_faults.append(f"new net {net} also reaches {', '.join(extra)}, which the patch does not connect")
        if patch_faults:
            faults.append(f"{len(patch_faults)} connections differ from {args.eco}: {patch_faults[0]}")
            notes.extend(f"  {fault}" for fault in patch_faults[:10])
        else:
            notes.append(f"{args.eco}: {len(patch.taps)} taps, {len(patch.connects)} connections and "
                         f"{len(patch.nets)} new nets as the patch says")

    # logic cells and their cover
    logic = {name: centre(components[name], cells) for name in synthesized if name in components}
    notes.append(f"{len(logic)} of {len(synthesized)} synthesized cells are in the layout")
    if len(logic) < 0.9 * len(synthesized):
        faults.append(f"only {len(logic)} of {len(synthesized)} synthesized cells are in the layout")
    cover = definition["cover_radius"]
    if complete:
        distances = {name: min(math.hypot(x - cx, y - cy) for cx, cy in complete.values()) for name, (x, y) in logic.items()}
        worst = max(distances, key=distances.get)
        far = sum(1 for distance in distances.values() if distance > cover + 1e-6)
        notes.append(f"worst logic cell {worst} at {distances[worst]:.2f} um from a complete cluster (limit {cover:.1f} um)")
        if far:
            faults.append(f"{far} logic cells lie farther than {cover:.1f} um from a complete cluster, "
                          f"{worst} at {distances[worst]:.2f} um")
    else:
        faults.append("no complete cluster")

    # named clusters among their logic
    radius = definition["site_radius"]
    for name, patterns in definition["named"]:
        if name not in complete:
            continue
        members = [point for cell, point in logic.items() if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)]
        if not members:
            faults.append(f"cluster {name}: no logic cell matches {', '.join(patterns)}")
            continue
        cx, cy = complete[name]
        nearest = min(math.hypot(x - cx, y - cy) for x, y in members)
        notes.append(f"cluster {name} at ({cx:.1f}, {cy:.1f}) um, {nearest:.2f} um from its nearest logic cell")
        if nearest > radius + 1e-6:
            faults.append(f"cluster {name} lies {nearest:.2f} um from its logic ({', '.join(patterns)}), over {radius:.1f} um")

    # flop domains against the registers around each cluster
    registers = []
    for name, master in synthesized.items():
        if REGISTER.match(master) and name in logic:
            net = connectivity.net_of.get((name, "CLK"))
            registers.append((logic[name], connectivity.domain(net) if net else None))
    if not registers:
        faults.append("no register of the synthesized netlist is in the layout")
    unclocked = sum(1 for _, domain in registers if domain is None)
    if unclocked:
        faults.append(f"{unclocked} registers have a clock that no clock port feeds")
    counts = {}
    for name, (cx, cy) in complete.items():
        domains = {flop_domains.get(row["instance"]) for row in clusters[name] if row["kind"] == "flop"}
        if not domains or None in domains:
            continue
        nearby = {}
        for (x, y), domain in registers:
            if domain and math.hypot(x - cx, y - cy) <= radius:
                nearby[domain] = nearby.get(domain, 0) + 1
        if nearby:
            most = {domain for domain, count in nearby.items() if count == max(nearby.values())}
        elif registers:
            most = {min(registers, key=lambda item: math.hypot(item[0][0] - cx, item[0][1] - cy))[1]}
        else:
            continue
        if len(domains) > 1:
            faults.append(f"the flops of cluster {name} are on {' and '.join(sorted(domains))}")
        elif not domains <= most:
            faults.append(f"the flops of cluster {name} are on {domains.pop()}, the registers around it on {', '.join(sorted(most))}")
        else:
            counts.setdefault(domains.pop(), []).append(name)
    for domain, names in sorted(counts.items()):
        shown = ", ".join(names) if len(names) <= 4 else f"{len(names)} clusters"
        notes.append(f"flops of {shown} on {domain}, as most registers around them")

    # spread, for information
    x0, y0, x1, y1 = layout["die"]
    columns, lines = math.ceil((x1 - x0) / TILE_UM), math.ceil((y1 - y0) / TILE_UM)
    tiles = {(column, line): 0 for column in range(columns) for line in range(lines)}
    for cx, cy in complete.values():
        tiles[(min(columns - 1, int((cx - x0) // TILE_UM)), min(lines - 1, int((cy - y0) // TILE_UM)))] += 1
    notes.append(f"clusters per {TILE_UM:.0f} um tile: {min(tiles.values())} to {max(tiles.values())} over {len(tiles)} tiles")

    # committed list
    list_path = Path(os.path.relpath(args.list or default_list(args)))
    committed = read_list(list_path, f"{LIST_COLUMNS},{ECO_COLUMN}" if patch else LIST_COLUMNS)
    current = list_lines(rows, used)
    if committed is None:
        faults.append(f"no committed list {list_path}; write it with the list command")
    elif committed != current:
        added = [line.split(",")[0] for line in current if line not in committed]
        removed = [line.split(",")[0] for line in committed if line not in current]
        detail = []
        if added:
            detail.append(f"{len(added)} rows only in the layout, such as {added[0]}")
        if removed:
            detail.append(f"{len(removed)} only in the list, such as {removed[0]}")
        faults.append(f"{list_path} differs from the layout: {', '.join(detail) or 'in order'}")
    else:
        notes.append(f"{list_path} matches the layout, {len(current)} rows")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("check", "list"):
        sub = commands.add_parser(command)
        sub.add_argument("--level", required=True, choices=("ldpc_engine", "ldpc_top"))
        sub.add_argument("--def", dest="def_file", required=True, help="routed layout of the level")
        sub.add_argument("--definition", default=str(ROOT / "flow" / "spares.json"))
        sub.add_argument("--eco", help="netlist patch of a metal-only change, whose spares may be connected as it says")
        if command == "check":
            sub.add_argument("--netlist", required=True, help="synthesized netlist of the level")
            sub.add_argument("--lef", action="append", default=[], help="abstract of a block placed in the level")
            sub.add_argument("--list", help="committed list; default runs/spares/LEVEL.csv, or LEVEL_eco.csv with --eco")
        else:
            sub.add_argument("--output", help="default runs/spares/LEVEL.csv, or LEVEL_eco.csv with --eco")
    args = parser.parse_args()
    try:
        if args.command == "list":
            return write_list(args)
        faults, notes = check(args)
    except (InputError, check_targets.InputError, check_floorplan.InputError, eco_patch.PatchError, OSError, KeyError,
            ValueError, IndexError) as error:
        print(f"SPARES ERROR {error}")
        return 2
    print(f"spares of {args.level} in {args.def_file}")
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"SPARES FAIL {fault}")
    if not faults:
        print("SPARES PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
