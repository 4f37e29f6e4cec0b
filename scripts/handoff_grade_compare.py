#!/usr/bin/env python3
"""Hand-off views of the 1,200 MHz grade beside those of release 1.2: the
abstracts, which must match, the timing models' arcs, the periods, bounds
and budgets of the mode constraints, and each level's power from its whole
sign-off run."""

import argparse
import hashlib
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

import integration_figures as figures
from handoff_compare import CompareError, bus_name, model_arcs

CORNERS = figures.CORNERS
LEVELS = ("ldpc_engine", "ldpc_top")
MODES = ("func", "shift")

# a group's worst arc is its largest, but for the arcs that bound hold at
# the receiving side
LEAST = {"earliest clock to output", "shortest clock tree path"}

# arcs that move by this much are counted
MOVED_PS = 1.0

# pins that differ, named one by one before the rest are counted
LISTED_PINS = 10

POWER_FIGURES = (
    ("power_mw", "total, mW"),
    ("internal_power_mw", "internal, mW"),
    ("switching_power_mw", "switching, mW"),
    ("leakage_power_mw", "leakage, mW"),
    ("clock_power_mw", "clock, mW"),
    ("macro_power_mw", "macros, mW"),
    ("workload_ns", "workload, ns"),
    ("workload_energy_nj", "energy of the workload, nJ"),
)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")


# abstract

def lef_shapes(path, name, body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            shapes.append((layer, *(round(float(value), 4) for value in words[1:])))
        else:
            raise CompareError(f"{path}: cannot read '{line.strip()}' in {name}")
    return tuple(sorted(shapes))


def read_lef(path):
    """Outline, {pin: (direction, use, shapes)} and the obstructions."""
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)\s*$", text, re.M)
    if len(macros) != 1:
        raise CompareError(f"{path} holds {len(macros)} macros")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise CompareError(f"{path} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    outline = (float(size[1]), float(size[2]), float(origin[1]) if origin else 0.0, float(origin[2]) if origin else 0.0)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END (\S+)\n", text, re.M | re.S):
        name, body, end = match.groups()
        if end != name or name in pins:
            raise CompareError(f"{path}: cannot read pin {name}")
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[name] = (direction[1] if direction else "", use[1] if use else "", lef_shapes(path, name, body))
    listed = len(re.findall(r"^\s*PIN ", text, re.M))
    if len(pins) != listed:
        raise CompareError(f"{path}: read {len(pins)} of {listed} pins")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obstructions = lef_shapes(path, "OBS", obstruction[1]) if obstruction else ()
    return outline, pins, obstructions


def shape_text(shapes):
    return ", ".join(f"{shape[0]} {' '.join(f'{value:g}' for value in shape[1:])}" for shape in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_lef(before, after):
    """Lines, and the faults: the outline and every pin must be the same."""
    old_outline, old_pins, old_obstructions = read_lef(before)
    new_outline, new_pins, new_obstructions = read_lef(after)
    faults = []
    lines = ["abstract"]
    width, height = new_outline[:2]
    if old_outline == new_outline:
        lines.append(f"  outline {width:.3f} by {height:.3f} um: the same")
    else:
        faults.append(f"{after}: outline {width:g} by {height:g} at {new_outline[2]:g} {new_outline[3]:g}, "
                      f"against {old_outline[0]:g} by {old_outline[1]:g} at {old_outline[2]:g} {old_outline[3]:g}")
        lines.append(f"  outline {width:.3f} by {height:.3f} um against {old_outline[0]:.3f} by {old_outline[1]:.3f} um")
    pin_faults = []
    for name in sorted(set(old_pins) ^ set(new_pins)):
        side = "release 2.0's" if name in new_pins else "release 1.2's"
        pin_faults.append(f"{after}: pin {name} is only in {side} abstract")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        if old[:2] != new[:2]:
            pin_faults.append(f"{after}: pin {name} is {' '.join(new[:2])} against {' '.join(old[:2])}")
        elif old[2] != new[2]:
            pin_faults.append(f"{after}: pin {name} at {shape_text(new[2])} against {shape_text(old[2])}")
    faults += pin_faults[:LISTED_PINS]
    if len(pin_faults) > LISTED_PINS:
        faults.append(f"{after}: {len(pin_faults)} pins differ in all, the first {LISTED_PINS} of them listed")
    supplies = sum(1 for pin in new_pins.values() if pin[1] in ("POWER", "GROUND"))
    lines.append(f"  pins: {len(new_pins) - supplies} signal and {supplies} supply pins, "
                 + (f"{len(pin_faults)} of them differ" if pin_faults else "each with the same direction, use, layers and shapes"))
    layers = sorted({shape[0] for shape in new_obstructions})
    if old_obstructions == new_obstructions:
        lines.append(f"  obstructions: the same {len(new_obstructions)} rectangles on {len(layers)} layers")
    else:
        lines.append(f"  obstructions: {len(new_obstructions)} rectangles against {len(old_obstructions)}, "
                     f"layers {' '.join(layers)}")
    same = read_text(before) == read_text(after)
    lines.append(f"  the files are {'the same' if same else 'not the same'} byte for byte")
    return lines, faults


# timing models

def compare_models(before, after, level):
    lines = [f"timing models, arcs at zero slew and 10 fF in ps (release 1.2, release 2.0 and the move)"]
    tables = {corner: (model_arcs(before / f"{level}_{corner}.lib"), model_arcs(after / f"{level}_{corner}.lib"))
              for corner in CORNERS}
    lines.append(f"  {'corner':8} {'arcs':>5} {'in one only':>11} {'least move':>10} {'median':>7} {'greatest':>8} "
                 f"{'moved by ' + format(MOVED_PS, 'g') + ' ps or more':>24}")
    for corner, (old, new) in tables.items():
        common = sorted(set(old) & set(new))
        if not common:
            raise CompareError(f"the {corner} models of {level} have no arc in common")
        moves = [new[key] - old[key] for key in common]
        lines.append(f"  {corner:8} {len(common):5} {len(set(old) ^ set(new)):11} {min(moves):+10.1f} "
                     f"{statistics.median(moves):+7.1f} {max(moves):+8.1f} {sum(1 for move in moves if abs(move) >= MOVED_PS):24}")
        for key in sorted(set(old) ^ set(new))[:5]:
            side = "1.2" if key in old else "2.0"
            lines.append(f"    only in release {side}'s: {key[0]} {key[1]} {key[2]}")

    groups = defaultdict(set)
    for old, new in tables.values():
        for key in set(old) & set(new):
            groups[(bus_name(key[0]), key[1], key[2])].add(key)
    lines.append("  worst arc of each port group")
    lines.append(f"  {'ports':20} {'clock':8} {'arc':26} {'arcs':>4}"
                 + "".join(f" {corner + ' 1.2':>12} {'2.0':>7} {'move':>6}" for corner in CORNERS))
    for group in sorted(groups, key=lambda group: (group[0], group[2], group[1])):
        pick = min if group[2] in LEAST else max
        row = ""
        for corner in CORNERS:
            old, new = tables[corner]
            keys = [key for key in groups[group] if key in old and key in new]
            if not keys:
                row += f" {'':>12} {'':>7} {'':>6}"
                continue
            was, now = pick(old[key] for key in keys), pick(new[key] for key in keys)
            row += f" {was:12.1f} {now:7.1f} {now - was:+6.1f}"
        lines.append(f"  {group[0]:20} {group[1]:8} {group[2]:26} {len(groups[group]):4}{row}")
    return lines


# mode constraints

DELAY = re.compile(r"(set_input_delay|set_output_delay) ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)"
                   r"\[get_ports \{(\S+)\}\]$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{(\S+)\}\]")


def read_sdc(path):
    """{clock: period}, the max delay bounds, {(command, port, clock, side): delay},
    {clock: reference pins} and the other commands."""
    text = read_text(path).replace("\\\n", " ")
    clocks, bounds, budgets, references, others = {}, [], {}, defaultdict(set), []
    for line in text.splitlines():
        command = " ".join(line.split())
        if not command or command.startswith("#"):
            continue
        word = command.split()[0]
        if word == "create_clock":
            match = re.search(r"-name (\S+) -period ([\d.]+)", command)
            if not match:
                raise CompareError(f"{path}: cannot read '{command[:80]}'")
            clocks[match[1]] = float(match[2])
        elif word == "set_max_delay":
            try:
                bounds.append(float(command.split()[-1]))
            except ValueError:
                raise CompareError(f"{path}: cannot read '{command[:80]}'")
        elif word in ("set_input_delay", "set_output_delay"):
            match = DELAY.match(command)
            if not match:
                raise CompareError(f"{path}: cannot read '{command[:80]}'")
            key = (match[1], match[6], match[3], match[4])
            if key in budgets:
                raise CompareError(f"{path}: {' '.join(key)} is set twice")
            budgets[key] = float(match[2])
            reference = REFERENCE.search(match[5])
            references[match[3]].add(reference[1] if reference else "the clock pin")
        else:
            others.append(command)
    if not clocks:
        raise CompareError(f"{path} creates no clock")
    return clocks, bounds, budgets, references, others


def value_counts(values):
    counts = defaultdict(int)
    for value in values:
        counts[value] += 1
    return ", ".join(f"{count} at {value:g}" for value, count in sorted(counts.items())) or "none"


def compare_sdc(before, after, level, mode):
    old_clocks, old_bounds, old_budgets, old_references, old_others = read_sdc(before / f"{level}_{mode}.sdc")
    new_clocks, new_bounds, new_budgets, new_references, new_others = read_sdc(after / f"{level}_{mode}.sdc")
    lines = [f"constraints, {mode} mode, in ps"]
    for clock in sorted(set(old_clocks) | set(new_clocks)):
        was, now = old_clocks.get(clock), new_clocks.get(clock)
        lines.append(f"  {clock} period: {was if was is not None else 'none'} and {now if now is not None else 'none'}")
    lines.append(f"  max delay bounds of the crossings and resets: {value_counts(old_bounds)} and {value_counts(new_bounds)}")

    changed = defaultdict(list)
    for key in sorted(set(old_budgets) | set(new_budgets)):
        was, now = old_budgets.get(key), new_budgets.get(key)
        if was != now:
            changed[(key[0], bus_name(key[1]), key[2], key[3], was, now)].append(key[1])
    unchanged = sum(1 for key in old_budgets if old_budgets[key] == new_budgets.get(key))
    lines.append(f"  port delays: {len(old_budgets)} and {len(new_budgets)}, {unchanged} the same")
    for (command, bus, clock, side, was, now), ports in sorted(changed.items(), key=lambda item: item[0][:4]):
        lines.append(f"    {command} {side} {bus} ({len(ports)} {'port' if len(ports) == 1 else 'ports'}) on {clock}: "
                     f"{'none' if was is None else format(was, 'g')} to {'none' if now is None else format(now, 'g')}")
    for clock in sorted(set(old_references) | set(new_references)):
        lines.append(f"  reference of the {clock} budgets: {', '.join(sorted(old_references[clock])) or 'none'} "
                     f"and {', '.join(sorted(new_references[clock])) or 'none'}")

    words = sorted({command.split()[0] for command in old_others + new_others})
    for word in words:
        old = sorted(command for command in old_others if command.split()[0] == word)
        new = sorted(command for command in new_others if command.split()[0] == word)
        lines.append(f"  {word}: {len(old)} and {len(new)}, {'the same' if old == new else 'not the same'}")
    return lines


# power

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, definition):
    """Verdict and figures of a whole run, which must have judged the layout as it is."""
    report = folder / "report.json"
    if not report.is_file():
        raise CompareError(f"no whole sign-off run in {folder} (no report.json)")
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise CompareError(f"cannot read {report}: {error}")
    if data.get("not_run"):
        raise CompareError(f"{report} is not of a whole run: {', '.join(map(str, data['not_run']))} not run")
    digest = data.get("inputs", {}).get(str(definition))
    if digest is None:
        raise CompareError(f"the run in {folder} did not read {definition}")
    try:
        if digest != sha256(definition):
            raise CompareError(f"the run in {folder} is not of {definition} as it is now")
    except OSError as error:
        raise CompareError(f"cannot read {definition}: {error.strerror}")
    values = data.get("figures", {})
    missing = [name for name, _ in POWER_FIGURES if not isinstance(values.get(name), (int, float))]
    if missing:
        raise CompareError(f"{report} has no {', '.join(missing)}")
    return data.get("verdict", "no verdict"), values


def compare_power(runs):
    (old_folder, old_definition), (new_folder, new_definition) = runs
    old_verdict, old = read_run(old_folder, old_definition)
    new_verdict, new = read_run(new_folder, new_definition)
    lines = ["power on the six-pass workload at the typical corner, from the whole sign-off runs"]
    lines.append(f"  release 1.2: {old_folder}, {old_verdict}, of {old_definition}")
    lines.append(f"  release 2.0: {new_folder}, {new_verdict}, of {new_definition}")
    lines.append(f"  {'figure':28} {'1.2':>10} {'2.0':>10} {'change':>8}")
    for name, title in POWER_FIGURES:
        change = f"{100 * (new[name] / old[name] - 1):+7.1f}%" if old[name] else "   n/a"
        lines.append(f"  {title:28} {old[name]:10.2f} {new[name]:10.2f} {change:>8}")
    return lines


def release_of(folder):
    try:
        first = (folder / "release.stamp").read_text().splitlines()[0]
    except (OSError, IndexError):
        raise CompareError(f"{folder} has no release.stamp, so its release is not known")
    return first.removeprefix("release ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="release 1.2's hand-off folder")
    parser.add_argument("--after", required=True, help="release 2.0's hand-off folder")
    parser.add_argument("--run", nargs=5, action="append", default=[],
                        metavar=("LEVEL", "RUN_1_2", "DEF_1_2", "RUN_2_0", "DEF_2_0"),
                        help="a level's whole sign-off runs and the DEF that each must have judged")
    parser.add_argument("--output", help="file for the figures, besides the standard output")
    arguments = parser.parse_args()

    before, after = Path(arguments.before), Path(arguments.after)
    runs = {run[0]: ((Path(run[1]), Path(run[2])), (Path(run[3]), Path(run[4]))) for run in arguments.run}
    lines = [f"release 2.0's views in {after} against release 1.2's in {before}"]
    faults = []
    for folder, release in ((before, "1.2"), (after, "2.0")):
        try:
            if release_of(folder) != release:
                faults.append(f"{folder} holds the views of release {release_of(folder)}, not {release}")
        except CompareError as error:
            faults.append(str(error))

    for level in LEVELS:
        lines += ["", level, ""]
        sections = [lambda: compare_lef(before / level / f"{level}.lef", after / level / f"{level}.lef"),
                    lambda: (compare_models(before / level, after / level, level), [])]
        sections += [lambda mode=mode: (compare_sdc(before / level, after / level, level, mode), []) for mode in MODES]
        if level in runs:
            sections.append(lambda: (compare_power(runs[level]), []))
        else:
            faults.append(f"{level}: no sign-off runs given")
        for section in sections:
            try:
                section_lines, section_faults = section()
            except (CompareError, figures.InputError) as error:
                faults.append(f"{level}: {error}")
                continue
            lines += section_lines + [""]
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
