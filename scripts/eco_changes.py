#!/usr/bin/env python3
"""What a metal-only change did to a routed layout: the cells, the nets
that it rerouted or extended, the masks whose shapes changed, and the
spares that its patch uses."""

import argparse
import os
import re
import sys
from collections import defaultdict

import eco_patch


class InputError(Exception):
    pass


def read_def(path):
    """Components (name: master, place, orientation), nets (name: pins and
    routing statements) and the via definitions' layers."""
    components = {}
    nets = {}
    vias = {}
    section = None
    with open(path) as file:
        text = file.read()
    for statement in re.split(r";\s*\n", text):
        lines = statement.strip().split("\n")
        while lines and not lines[0].strip().startswith("- "):
            head = lines.pop(0).strip()
            match = re.match(r"^(END )?(COMPONENTS|NETS|SPECIALNETS|VIAS)\b", head)
            if match:
                section = None if match.group(1) else match.group(2)
            elif head and not head.startswith("#"):
                section = None
        statement = "\n".join(lines).strip()
        if not statement.startswith("- ") or section is None:
            continue
        name = statement.split()[1]
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            components[name] = (statement.split()[2], match.groups() if match else None)
        elif section in ("NETS", "SPECIALNETS"):
            nets[(section, name)] = statement
        elif section == "VIAS":
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if layers:
                vias[name] = set(layers.groups())
            else:
                vias[name] = set(re.findall(r"\+ RECT (\S+)", statement))
    if not components or not any(section == "NETS" for section, _ in nets):
        raise InputError(f"{path} holds no components or no nets")
    return components, nets, vias


def lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif name and words[:2] == ["END", name]:
                    name = None
    return vias


def pins(statement):
    return set(re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]))


def shapes(statement):
    """The routing of a net as (layer, shape) pairs, a via standing for each
    layer that it holds."""
    result = set()
    for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        piece = piece.strip().split("+", 1)[0].strip()
        layer = piece.split()[0]
        result.add((layer, piece))
    return result


def via_name(piece):
    match = re.search(r"\)\s+([A-Za-z]\S*)\s*$", piece)
    if match and match.group(1) not in ("RECT",):
        return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--final", required=True, help="DEF of the layout after it")
    parser.add_argument("--patch", required=True, help="the change's netlist patch")
    parser.add_argument("--tech-lef", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        start_cells, start_nets, start_vias = read_def(args.start)
        final_cells, final_nets, final_vias = read_def(args.final)
        patch = eco_patch.read_patch(args.patch)
    except (OSError, InputError, eco_patch.PatchError) as error:
        sys.exit(f"ECO CHANGES FAIL: {error}")
    vias = lef_vias([args.tech_lef])
    vias.update(start_vias)
    vias.update(final_vias)

    # spares in the order that the patch connects them
    used = list(dict.fromkeys(cell for cell, _, _ in patch.connects if cell.startswith(eco_patch.SPARE_PREFIX)))

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(name for name in common if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != final_cells[name][1])

    masks = defaultdict(lambda: [0, 0])
    rows = []
    for key in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(key, "")
        after = final_nets.get(key, "")
        if before == after:
            continue
        old_pins = pins(before)
        new_pins = pins(after)
        old_shapes = shapes(before)
        new_shapes = shapes(after)
        if not before:
            kind = "new"
        elif old_pins - new_pins:
            kind = "rerouted"
        else:
            kind = "extended"
        for index, changed in ((0, old_shapes - new_shapes), (1, new_shapes - old_shapes)):
            for layer, piece in changed:
                via = via_name(piece)
                if via:
                    if via not in vias:
                        sys.exit(f"ECO CHANGES FAIL: via {via} of net {key[1]} has no definition")
                    for held in vias[via]:
                        masks[held][index] += 1
                else:
                    masks[layer][index] += 1
        rows.append((key[1], kind, len(old_pins), len(new_pins), len(old_shapes & new_shapes),
                     len(old_shapes - new_shapes), len(new_shapes - old_shapes)))

    order = [line.split()[1] for line in open(args.tech_lef) if re.match(r"^LAYER \S+", line)]
    lines = [f"change from {args.start} to {args.final}, patch {args.patch}", ""]
    lines.append(f"cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
    for title, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            lines.append(f"  {title}: {', '.join(names)}")
    lines.append("")
    lines.append(f"spares used ({len(used)}): {', '.join(used)}")
    lines.append("")
    lines.append(f"nets changed ({len(rows)}):")
    lines.append(f"  {'net':<24} {'change':<9} {'pins':>9} {'shapes kept':>11} {'removed':>8} {'added':>6}")
    for name, kind, old, new, kept, gone, new_shapes in rows:
        lines.append(f"  {name:<24} {kind:<9} {old:>4} -> {new:<2} {kept:>11} {gone:>8} {new_shapes:>6}")
    lines.append("")
    changed = [layer for layer in order if layer in masks]
    held = [layer for layer in order if layer not in masks and re.match(r"^(M\d|V\d)$", layer)]
    lines.append("masks changed: " + ", ".join(f"{layer} (-{masks[layer][0]} +{masks[layer][1]})" for layer in changed))
    lines.append("masks held: " + ", ".join(held))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
