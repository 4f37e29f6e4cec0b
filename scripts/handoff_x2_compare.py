#!/usr/bin/env python3
"""Hand-off views of release 3.0, the two-engine derivative, beside those of
release 2.1: the top's ports and pins, outline and timing models, the
engine views, which must be release 2.1's to the byte, and the power of the
top and the block from the whole sign-off runs."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import integration_figures as figures
from handoff_compare import CompareError, bus_name, model_arcs
from handoff_grade_compare import read_lef, read_text
from handoff_lp_compare import POWER_ROWS, run_power
from macro_power import InputError as PowerError

CORNERS = figures.CORNERS
RELEASES = ("2.1", "3.0")
ENGINES = {"2.1": 4, "3.0": 2}
GENERATOR = "scripts/handoff_x2_compare.py (make handoff-x2-compare)"

# moves listed one by one at each corner
LISTED_MOVES = 5


def release_stamp(folder):
    """{release, engine, top} from the folder's release.stamp."""
    try:
        lines = (folder / "release.stamp").read_text().splitlines()
    except OSError:
        raise CompareError(f"{folder} has no release.stamp, so its release is not known")
    stamp = dict(line.split(" ", 1) for line in lines if " " in line)
    if set(stamp) != {"release", "engine", "top"}:
        raise CompareError(f"cannot read {folder}/release.stamp")
    return stamp


# ports and pins

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def netlist_ports(path):
    """{bit: direction} of the netlist's ports."""
    bits = {}
    for direction, high, low, name in PORT.findall(read_text(path)):
        if not high:
            bits[name] = direction.upper()
            continue
        step = 1 if int(high) >= int(low) else -1
        for index in range(int(low), int(high) + step, step):
            bits[f"{name}[{index}]"] = direction.upper()
    if not bits:
        raise CompareError(f"{path} declares no port")
    return bits


def pin_place(outline, name, shapes):
    """Edge, the pin's centre along it in um, and its layer."""
    width, height = outline[:2]
    if len(shapes) != 1:
        raise CompareError(f"signal pin {name} has {len(shapes)} shapes, not one")
    layer, x1, y1, x2, y2 = shapes[0]
    if x1 <= 0:
        return "west", (y1 + y2) / 2, layer
    if x2 >= width:
        return "east", (y1 + y2) / 2, layer
    if y1 <= 0:
        return "south", (x1 + x2) / 2, layer
    if y2 >= height:
        return "north", (x1 + x2) / 2, layer
    raise CompareError(f"signal pin {name} at {x1:g} {y1:g} is on no edge")


def read_top(folder):
    """Outline, {pin: (direction, edge, position, layer)} and the supply pins' rectangles."""
    lef = folder / "ldpc_top.lef"
    outline, pins, _ = read_lef(lef)
    ports = netlist_ports(folder / "ldpc_top.v")
    signals, supplies = {}, {}
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            supplies[name] = len(shapes)
            continue
        try:
            signals[name] = (direction, *pin_place(outline, name, shapes))
        except CompareError as error:
            raise CompareError(f"{lef}: {error}")
    faults = []
    for name in sorted(set(ports) ^ set(signals)):
        side = "netlist" if name in ports else "abstract"
        faults.append(f"{folder}: port {name} is only in the {side}")
    for name in sorted(set(ports) & set(signals)):
        if ports[name] != signals[name][0]:
            faults.append(f"{folder}: port {name} is {ports[name]} in the netlist and {signals[name][0]} in the abstract")
    return outline, signals, supplies, faults


def bus_summary(pins):
    """{bus: (direction, bits, edges, lowest, highest, layers)}."""
    buses = defaultdict(list)
    for name, pin in pins.items():
        buses[bus_name(name)].append(pin)
    return {bus: (members[0][0], len(members), "/".join(sorted({pin[1] for pin in members})),
                  min(pin[2] for pin in members), max(pin[2] for pin in members),
                  "/".join(sorted({pin[3] for pin in members})))
            for bus, members in buses.items()}


def bus_cells(summary):
    if summary is None:
        return ("-", "-", "-", "-")
    return (str(summary[1]), summary[2], f"{summary[3]:.3f}-{summary[4]:.3f}", summary[5])


def compare_top(before, after):
    old_outline, old_pins, old_supplies, faults = read_top(before)
    new_outline, new_pins, new_supplies, new_faults = read_top(after)
    faults += new_faults

    lines = ["outline"]
    old_area, new_area = old_outline[0] * old_outline[1], new_outline[0] * new_outline[1]
    lines.append(f"  {'':8} {'width um':>9} {'height um':>9} {'ratio':>6} {'area um2':>10}")
    for release, outline, area in (("2.1", old_outline, old_area), ("3.0", new_outline, new_area)):
        lines.append(f"  {release:8} {outline[0]:9.3f} {outline[1]:9.3f} {outline[0] / outline[1]:6.3f} {area:10.1f}")
    lines.append(f"  area change {new_area - old_area:+.1f} um2 ({100 * (new_area / old_area - 1):+.1f}%)")
    lines.append("")

    old_buses, new_buses = bus_summary(old_pins), bus_summary(new_pins)
    lines.append("ports and pins, by bus: bits, edge and span of the pin centres along it in um")
    lines.append(f"  {'port':12} {'dir':6} {'bits 2.1':>8} {'3.0':>4} {'edge 2.1':>9} {'3.0':>6} "
                 f"{'span 2.1':>17} {'3.0':>17} {'layer 2.1':>9} {'3.0':>5}  change")
    for bus in sorted(set(old_buses) | set(new_buses)):
        old, new = old_buses.get(bus), new_buses.get(bus)
        changes = []
        if old is None or new is None:
            changes.append("added" if old is None else "removed")
        else:
            if old[0] != new[0]:
                changes.append("direction")
            if old[1] != new[1]:
                changes.append(f"width {old[1]} to {new[1]}")
            if old[2] != new[2]:
                changes.append("edge")
            if old[5] != new[5]:
                changes.append("layer")
        bits = [name for name in set(old_pins) | set(new_pins) if bus_name(name) == bus]
        moved = sum(1 for name in bits if name in old_pins and name in new_pins
                    and old_pins[name][1:] != new_pins[name][1:])
        if moved:
            changes.append(f"{moved} moved")
        direction = (new or old)[0].lower()
        was, now = bus_cells(old), bus_cells(new)
        lines.append(f"  {bus:12} {direction:6} {was[0]:>8} {now[0]:>4} {was[1]:>9} {now[1]:>6} "
                     f"{was[2]:>17} {now[2]:>17} {was[3]:>9} {now[3]:>5}  {', '.join(changes) or 'none'}")
    gone = sorted(set(old_pins) - set(new_pins))
    added = sorted(set(new_pins) - set(old_pins))
    common = set(old_pins) & set(new_pins)
    lines.append(f"  signal pins {len(old_pins)} and {len(new_pins)}: removed {len(gone)} ({pin_ranges(gone)}), "
                 f"added {len(added)} ({pin_ranges(added)})")
    lines.append(f"  of the {len(common)} pins in both, {sum(1 for name in common if old_pins[name][1] != new_pins[name][1])} "
                 f"change edge and {sum(1 for name in common if old_pins[name][1:] != new_pins[name][1:])} change place")
    lines.append(f"  supply pins: " + ", ".join(f"{name} {old_supplies.get(name, 0)} and {new_supplies.get(name, 0)} rectangles"
                                                for name in sorted(set(old_supplies) | set(new_supplies))))
    lines.append("  the netlist's ports and the abstract's signal pins agree in name and direction in both releases"
                 if not faults else "  the netlist's ports and the abstract's signal pins do not agree, see the failures")
    return lines, faults


def pin_ranges(names):
    """Bus bits as ranges: scan_in[23:16]."""
    buses = defaultdict(list)
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses[match[1]].append(int(match[2]))
        else:
            buses[name] = []
    parts = []
    for bus, indices in sorted(buses.items()):
        if not indices:
            parts.append(bus)
            continue
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{bus}[{previous}:{start}]" if previous != start else f"{bus}[{start}]")
            if index is not None:
                start = previous = index
    return ", ".join(parts) or "none"


# timing models

def compare_models(before, after, threshold):
    tables = {corner: (model_arcs(before / f"ldpc_top_{corner}.lib"), model_arcs(after / f"ldpc_top_{corner}.lib"))
              for corner in CORNERS}
    faults = []
    for side, release, folder in ((0, "2.1", before), (1, "3.0", after)):
        first = set(tables[CORNERS[0]][side])
        for corner in CORNERS[1:]:
            if set(tables[corner][side]) != first:
                faults.append(f"{folder}: release {release}'s {corner} model has other arcs than its {CORNERS[0]} model")

    lines = [f"timing models, arcs at zero slew and 10 fF in ps; an arc moves where it changes by {threshold:g} ps or more"]
    lines.append(f"  {'corner':8} {'arcs 2.1':>8} {'3.0':>5} {'removed':>7} {'added':>5} {'in both':>7} {'moved':>5} "
                 f"{'least move':>10} {'greatest':>8}")
    for corner, (old, new) in tables.items():
        common = set(old) & set(new)
        moves = [new[key] - old[key] for key in common]
        moved = sum(1 for move in moves if abs(move) >= threshold)
        lines.append(f"  {corner:8} {len(old):8} {len(new):5} {len(set(old) - set(new)):7} {len(set(new) - set(old)):5} "
                     f"{len(common):7} {moved:5} {min(moves, default=0):+10.1f} {max(moves, default=0):+8.1f}")

    lines.append("  arcs in one release only, by port group, clock and arc, at every corner alike")
    for title, side in (("removed", 0), ("added", 1)):
        groups = defaultdict(set)
        for corner, pair in tables.items():
            other = pair[1 - side]
            for key in set(pair[side]) - set(other):
                groups[(key[1], key[2])].add(key[0])
        if not groups:
            lines.append(f"    {title}: none")
        for (clock, arc), ports in sorted(groups.items()):
            lines.append(f"    {title} {clock:8} {arc:26} {len(ports):3} ports: {pin_ranges(ports)}")

    lines.append("  worst arc of each port group at each corner, for the arcs in both "
                 "(release 2.1, release 3.0, move, number moved)")
    lines.append(f"  {'ports':14} {'clock':8} {'arc':26} {'arcs':>4}"
                 + "".join(f" {corner + ' 2.1':>12} {'3.0':>7} {'move':>6} {'moved':>5}" for corner in CORNERS))
    groups = defaultdict(set)
    for old, new in tables.values():
        for key in set(old) & set(new):
            groups[(bus_name(key[0]), key[1], key[2])].add(key)
    least = {"earliest clock to output", "shortest clock tree path"}
    for group in sorted(groups):
        pick = min if group[2] in least else max
        row = ""
        for corner in CORNERS:
            old, new = tables[corner]
            keys = [key for key in groups[group] if key in old and key in new]
            was, now = pick(old[key] for key in keys), pick(new[key] for key in keys)
            moved = sum(1 for key in keys if abs(new[key] - old[key]) >= threshold)
            row += f" {was:12.1f} {now:7.1f} {now - was:+6.1f} {moved:5}"
        lines.append(f"  {group[0]:14} {group[1]:8} {group[2]:26} {len(groups[group]):4}{row}")

    lines.append(f"  largest moves of a single arc at each corner, the {LISTED_MOVES} greatest each way")
    for corner, (old, new) in tables.items():
        moves = sorted(((new[key] - old[key], key) for key in set(old) & set(new)), key=lambda item: (item[0], item[1]))
        for title, picked in (("down", moves[:LISTED_MOVES]), ("up", moves[::-1][:LISTED_MOVES])):
            text = ", ".join(f"{move:+.1f} {key[0]} {key[2]}" for move, key in picked if (move < 0) == (title == "down"))
            lines.append(f"    {corner:8} {title:5} {text or 'none'}")
    return lines, faults


# engine views

def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def same_lines(first, second):
    try:
        return sorted(Path(first).read_text().splitlines()) == sorted(Path(second).read_text().splitlines())
    except OSError as error:
        raise CompareError(f"cannot read {error.filename}: {error.strerror}")


def compare_engine(before, after):
    old, new = ({path.name for path in folder.glob("ldpc_engine*") if path.is_file()} for folder in (before, after))
    faults = [f"{after}: no {name}, which release 2.1 hands off" for name in sorted(old - new)]
    faults += [f"{after}/{name} is not among release 2.1's views" for name in sorted(new - old)]
    required = {"ldpc_engine.gds", "ldpc_engine.lef"} | {f"ldpc_engine_{corner}.lib" for corner in CORNERS}
    faults += [f"{before}: no {name}" for name in sorted(required - old)]
    lines = ["engine views against release 2.1's, SHA-256"]
    for name in sorted(old & new, key=lambda name: (name not in required, name)):
        was, now = sha256(before / name), sha256(after / name)
        if was == now:
            lines.append(f"  {name:26} the same  {now}")
        elif name.endswith(".sdc") and same_lines(before / name, after / name):
            # the session that writes a mode SDC orders the memories'
            # derate lines anew each time
            lines.append(f"  {name:26} the same lines in another order, {now}")
        else:
            lines.append(f"  {name:26} differs   {now} against {was}")
            faults.append(f"{after / name}: SHA-256 {now} is not that of release 2.1's {before / name}, {was}")
    return lines, faults


# power

def compare_power(top_runs, engine_run, platform):
    engine = run_power(*engine_run, platform)
    tops = [run_power(*run, platform) for run in top_runs]
    faults = []
    for release, (folder, _), result in zip(RELEASES, top_runs, tops):
        if result[4] != ENGINES[release]:
            faults.append(f"the run in {folder} holds {result[4]} engines, not release {release}'s {ENGINES[release]}")
    if engine[4]:
        faults.append(f"the engine run in {engine_run[0]} holds engines of its own")

    lines = ["power on the six-pass workload at the typical corner, mW, from each run's power/instances.tsv, "
             "without the macro_mw additions; estimates, since the memories have typical models only"]
    for title, (folder, definition), (verdict, values, power, _, engines) in \
            zip(("release 2.1 top", "release 3.0 top", "release 2.1 engine, counted in both"), top_runs + [engine_run],
                tops + [engine]):
        lines.append(f"  {title}: {folder}, {verdict}, of {definition}; the run's own total {values['power_mw']:.2f} mW, "
                     f"workload {values['workload_ns']:g} ns")
    lines.append(f"  {'top, own':24} {'instances 2.1':>13} {'3.0':>6} {'2.1':>9} {'3.0':>9} {'change':>8}")
    (_, _, old, old_counts, _), (_, _, new, new_counts, _) = tops
    for group, title in POWER_ROWS:
        counts = (str(old_counts.get(group, "")), str(new_counts.get(group, "")))
        change = f"{100 * (new[group] / old[group] - 1):+7.1f}%" if old[group] else "    n/a"
        lines.append(f"  {title:24} {counts[0]:>13} {counts[1]:>6} {old[group]:9.2f} {new[group]:9.2f} {change:>8}")
    each = engine[2]["total"]
    lines.append(f"  block: the top's own power and its engines at {each:.2f} mW each")
    blocks = []
    for release, (_, _, power, _, engines) in zip(RELEASES, tops):
        blocks.append(power["total"] + engines * each)
        lines.append(f"    release {release}: {power['total']:.2f} + {engines} x {each:.2f} = {blocks[-1]:.2f}")
    lines.append(f"    change {blocks[1] - blocks[0]:+.2f} mW ({100 * (blocks[1] / blocks[0] - 1):+.1f}%)")
    return lines, faults


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if result.returncode or dirty.returncode:
        raise CompareError("git cannot tell the checkout's commit")
    return result.stdout.strip() + ("-dirty" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 2.1's hand-off folder")
    parser.add_argument("--after", required=True, help="release 3.0's hand-off folder")
    parser.add_argument("--threshold", type=float, default=1.0, help="least move of an arc that counts, in ps")
    parser.add_argument("--top-run", nargs=3, action="append", default=[], metavar=("RELEASE", "RUN", "DEF"),
                        help="a release's whole sign-off run of the top and the DEF that it must have judged")
    parser.add_argument("--engine-run", nargs=2, metavar=("RUN", "DEF"),
                        help="release 2.1's whole sign-off run of the engine and the DEF that it must have judged")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="the kit's platform folder, whose abstracts tell the clocked cells")
    parser.add_argument("--output", help="file for the figures, besides the standard output")
    arguments = parser.parse_args()

    before, after = Path(arguments.before), Path(arguments.after)
    top_runs = {release: (Path(run), Path(definition)) for release, run, definition in arguments.top_run}
    faults = []
    try:
        head = f"# generated by {GENERATOR} at commit {commit()}"
    except CompareError as error:
        head = f"# generated by {GENERATOR}"
        faults.append(str(error))
    lines = [head, f"release 3.0's views in {after} against release 2.1's in {before}"]

    stamps = {}
    for folder, release in zip((before, after), RELEASES):
        try:
            stamps[release] = release_stamp(folder)
        except CompareError as error:
            faults.append(str(error))
            continue
        if stamps[release]["release"] != release:
            faults.append(f"{folder} holds the views of release {stamps[release]['release']}, not {release}")
        lines.append(f"  release {stamps[release]['release']}: top {stamps[release]['top']}, "
                     f"engine {stamps[release]['engine']}")
        if release in top_runs and stamps[release]["top"] != str(top_runs[release][1].parent):
            faults.append(f"{folder} holds views of the top in {stamps[release]['top']}, "
                          f"not of {top_runs[release][1]}, which the run is to have judged")
        if arguments.engine_run and stamps[release]["engine"] != str(Path(arguments.engine_run[1]).parent):
            faults.append(f"{folder} holds engine views of {stamps[release]['engine']}, not of {arguments.engine_run[1]}")

    sections = [("ldpc_top", lambda: compare_top(before / "ldpc_top", after / "ldpc_top")),
                ("ldpc_top", lambda: compare_models(before / "ldpc_top", after / "ldpc_top", arguments.threshold)),
                ("ldpc_engine", lambda: compare_engine(before / "ldpc_engine", after / "ldpc_engine"))]
    missing = [f"release {release}'s top run" for release in RELEASES if release not in top_runs]
    if not arguments.engine_run:
        missing.append("release 2.1's engine run")
    if missing:
        faults.append(f"power: no {', '.join(missing)} given")
    else:
        engine_run = (Path(arguments.engine_run[0]), Path(arguments.engine_run[1]))
        sections.append(("power", lambda: compare_power([top_runs[release] for release in RELEASES], engine_run,
                                                        Path(arguments.platform))))
    for name, section in sections:
        try:
            section_lines, section_faults = section()
        except (CompareError, figures.InputError, PowerError) as error:
            faults.append(f"{name}: {error}")
            continue
        lines += [""] + section_lines
        faults += section_faults

    text = "\n".join(lines).rstrip() + "\n"
    if faults:
        text += "\n" + "".join(f"HANDOFF COMPARE FAIL: {fault}\n" for fault in faults)
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
