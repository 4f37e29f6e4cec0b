#!/usr/bin/env python3
"""A level's hand-off views of one release beside those of the release
before: files, netlist, SPEF, GDS by layer and the timing models' arcs."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import integration_figures as figures
import spef_compare

CORNERS = figures.CORNERS

# arc kinds by timing type, with the tables read and the side of the worst
ARC_KINDS = {
    "setup_rising": ("setup", ("rise_constraint", "fall_constraint"), max),
    "hold_rising": ("hold", ("rise_constraint", "fall_constraint"), max),
    "min_pulse_width": ("minimum pulse width", ("rise_constraint", "fall_constraint"), max),
    "minimum_period": ("minimum period", ("rise_constraint", "fall_constraint"), max),
    "min_clock_tree_path": ("shortest clock tree path", ("cell_rise",), max),
    "max_clock_tree_path": ("longest clock tree path", ("cell_rise",), max),
}

# capacitance changes counted, and those listed one by one
SPEF_CHANGE_FF = 0.005
SPEF_LISTED_FF = 0.1


class CompareError(Exception):
    pass


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


# timing models

def model_arcs(path):
    """{(port, clock, arc): value in ps} at zero slew and 10 fF."""
    library = figures.read_liberty(path)
    unit = library.attributes.get("time_unit", "")
    scales = {"1ps": 1.0, "1ns": 1000.0}
    if unit not in scales:
        raise CompareError(f"{path}: time unit '{unit}'")
    cells = library.find("cell")
    if len(cells) != 1:
        raise CompareError(f"{path} holds {len(cells)} cells")
    arcs = {}
    for pin in cells[0].walk("pin"):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin", "")
            if kind == "rising_edge" and "sdf_cond" in timing.attributes:
                arc, tables, pick = "earliest clock to output", ("cell_rise", "cell_fall"), min
            elif kind == "rising_edge":
                arc, tables, pick = "clock to output", ("cell_rise", "cell_fall"), max
            elif kind in ARC_KINDS:
                arc, tables, pick = ARC_KINDS[kind]
            else:
                raise CompareError(f"{path}: {pin.name} has an arc of {kind}")
            key = (pin.name, clock, arc)
            if key in arcs:
                raise CompareError(f"{path}: {pin.name} has two {arc} arcs to {clock}")
            arcs[key] = figures.arc_value(library, timing, tables, pick) * scales[unit]
    if not arcs:
        raise CompareError(f"{path} has no timing arc")
    return arcs


def compare_models(before, after, threshold, close, show):
    lines = [f"timing models, arcs at zero slew and 10 fF in ps ({' / '.join(CORNERS)})"]
    tables = {corner: (model_arcs(before / f"{before.name}_{corner}.lib"),
                       model_arcs(after / f"{after.name}_{corner}.lib")) for corner in CORNERS}
    keys = set()
    for corner, (old, new) in tables.items():
        if set(old) != set(new):
            gone = sorted(set(old) - set(new))
            added = sorted(set(new) - set(old))
            raise CompareError(f"the {corner} models differ in their arcs: gone {gone[:3]}, added {added[:3]}")
        keys |= set(old)
    if any(set(old) != keys for old, _ in tables.values()):
        raise CompareError("the corners' models differ in their arcs")

    moves = {key: [tables[corner][1][key] - tables[corner][0][key] for corner in CORNERS] for key in keys}
    worst = {key: max(values, key=abs) for key, values in moves.items()}
    moved = sorted((key for key in keys if abs(worst[key]) >= threshold or key[0] in show),
                   key=lambda key: (-abs(worst[key]), key))
    lines.append(f"  {len(keys)} arcs, {sum(1 for key in keys if abs(worst[key]) >= threshold)} moved by "
                 f"{threshold} ps or more at a corner")
    lines.append(f"  {'port':16} {'clock':8} {'arc':26}" + "".join(f" {corner + ' before':>14} {'after':>8} {'move':>6}"
                                                            for corner in CORNERS))
    for key in moved:
        row = "".join(f" {tables[corner][0][key]:14.1f} {tables[corner][1][key]:8.1f} {move:+6.1f}"
                      for corner, move in zip(CORNERS, moves[key]))
        lines.append(f"  {key[0]:16} {key[1]:8} {key[2]:26}{row}")

    lines.append(f"  other arcs that move by {close} ps or more at a corner, largest move")
    for key in sorted(keys, key=lambda key: (-abs(worst[key]), key)):
        if close <= abs(worst[key]) < threshold and key[0] not in show:
            corner = CORNERS[moves[key].index(worst[key])]
            lines.append(f"    {key[0]:16} {key[1]:8} {key[2]:26} {worst[key]:+5.1f} at {corner}")

    lines.append(f"  largest move of the arcs under {close} ps, by port and arc, with the number of arcs")
    groups = defaultdict(list)
    for key in keys:
        if abs(worst[key]) < close and key[0] not in show:
            groups[(bus_name(key[0]), key[1], key[2])].append(key)
    for group in sorted(groups):
        key = max(sorted(groups[group]), key=lambda key: abs(worst[key]))
        corner = CORNERS[moves[key].index(worst[key])]
        lines.append(f"    {group[0]:16} {group[1]:8} {group[2]:26} {len(groups[group]):3} "
                     f"{worst[key]:+5.1f} ({key[0]} at {corner})")
    return lines


# netlist

STATEMENT = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Ports, {instance: master} and {(instance, pin): net}."""
    try:
        text = re.sub(r"//[^\n]*", "", path.read_text())
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    ports = set()
    masters = {}
    pins = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire", "assign", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
            bits = abs(int(width[1]) - int(width[2])) + 1 if width else 1
            ports.add((words[0], words[-1], bits))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CompareError(f"{path}: cannot read '{' '.join(words)[:60]}'")
        master, instance, body = match.groups()
        masters[instance] = master
        for pin, net in CONNECTION.findall(body):
            pins[(instance, pin)] = net
    if not masters:
        raise CompareError(f"{path} holds no instance")
    return ports, masters, pins


def compare_netlists(before, after, spare_prefix):
    old_ports, old_masters, old_pins = read_netlist(before)
    new_ports, new_masters, new_pins = read_netlist(after)
    lines = ["netlist"]
    lines.append(f"  ports {'the same' if old_ports == new_ports else 'differ'}, "
                 f"{sum(bits for _, _, bits in new_ports)} bits")
    added = sorted(set(new_masters) - set(old_masters))
    removed = sorted(set(old_masters) - set(new_masters))
    changed = sorted(name for name in set(old_masters) & set(new_masters) if old_masters[name] != new_masters[name])
    lines.append(f"  instances {len(old_masters)} and {len(new_masters)}: added {len(added)}, removed {len(removed)}, "
                 f"master changed {len(changed)}")
    for title, names in (("added", added), ("removed", removed), ("master changed", changed)):
        if names:
            lines.append(f"    {title}: {', '.join(names[:10])}")
    old_nets = set(old_pins.values())
    new_nets = sorted(set(new_pins.values()) - old_nets)
    gone_nets = sorted(old_nets - set(new_pins.values()))
    lines.append(f"  nets only in the later netlist ({len(new_nets)}): {', '.join(new_nets) or 'none'}")
    lines.append(f"  nets only in the earlier netlist ({len(gone_nets)}): {', '.join(gone_nets) or 'none'}")
    moved = sorted(key for key in set(old_pins) | set(new_pins) if old_pins.get(key) != new_pins.get(key))
    spares = sorted({instance for instance, _ in moved if instance.startswith(spare_prefix)})
    others = [(instance, pin) for instance, pin in moved if instance not in spares]
    lines.append(f"  pins that change their net: {len(moved) - len(others)} pins of {len(spares)} spare cells "
                 f"({', '.join(spares)}) and {len(others)} other pins")
    for instance, pin in others:
        lines.append(f"    {instance}/{pin}: {old_pins.get((instance, pin))} to {new_pins.get((instance, pin))}")
    return lines


# parasitics

def compare_spef(before, after):
    try:
        old, _ = spef_compare.read_spef(before)
        new, _ = spef_compare.read_spef(after)
    except spef_compare.InputError as error:
        raise CompareError(str(error))
    common = set(old) & set(new)
    changed = sorted((name for name in common if abs(new[name][0] - old[name][0]) >= SPEF_CHANGE_FF),
                     key=lambda name: -abs(new[name][0] - old[name][0]))
    lines = [f"parasitics, {after.name}"]
    lines.append(f"  nets {len(old)} and {len(new)}: only in the later file {len(set(new) - common)}, "
                 f"only in the earlier {len(set(old) - common)}")
    lines.append(f"  nets in both whose capacitance changes by {SPEF_CHANGE_FF} fF or more: {len(changed)}, "
                 f"of which by {SPEF_LISTED_FF} fF or more:")
    for name in changed:
        if abs(new[name][0] - old[name][0]) < SPEF_LISTED_FF:
            break
        lines.append(f"    {name:32} {old[name][0]:9.3f} to {new[name][0]:9.3f} fF ({new[name][0] - old[name][0]:+.3f})")
    return lines


# layout

def layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>", text):
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).split()
        if words and words[-1] == "drawing":
            words = words[:-1]
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = " ".join(words)
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def compare_gds(before, after, names, via_prefix):
    import klayout.db as db

    layouts = []
    for path in (before, after):
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise CompareError(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            raise CompareError(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    old, new = layouts
    old_top, new_top = old.top_cell(), new.top_cell()
    lines = [f"layout, {after.name}"]

    old_cells = {cell.name for cell in old.each_cell()}
    new_cells = {cell.name for cell in new.each_cell()}

    # cell instances apart from the routing's vias
    def instances(top, vias):
        return sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}"
                      for instance in top.each_inst() if instance.cell.name.startswith(via_prefix) == vias)

    cell_instances = instances(new_top, False)
    same_instances = instances(old_top, False) == cell_instances
    via_counts = [len(instances(top, True)) for top in (old_top, new_top)]
    diff = db.LayoutDiff()
    flags = db.LayoutDiff.SmartCellMapping | db.LayoutDiff.Silent
    changed = sorted(cell.name for cell in old.each_cell() if cell.cell_index() != old_top.cell_index()
                     and cell.name in new_cells and not diff.compare(cell, new.cell(cell.name), flags))
    lines.append(f"  cells {len(old_cells)} and {len(new_cells)}, only in one file {len(old_cells ^ new_cells)}; "
                 f"cell instances of {old_top.name} {'the same' if same_instances else 'differ'} ({len(cell_instances)}), "
                 f"via instances {via_counts[0]} and {via_counts[1]}; "
                 f"cells that differ below the top: {', '.join(changed) if changed else 'none'}")

    # the top's own shapes and those of its via cells, flattened
    def region(layout, top, layer):
        iterator = db.RecursiveShapeIterator(layout, top, layer)
        iterator.unselect_all_cells()
        iterator.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                                    if cell.name.startswith(via_prefix)])
        shapes = db.Region(iterator)
        texts = sorted(f"{text.string} {text.trans}" for text in db.Texts(iterator).each())
        return shapes, texts

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in
                   (layout.get_info(index) for index in layout.layer_indexes())})
    rows = []
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        old_shapes, old_texts = region(old, old_top, old.layer(*key))
        new_shapes, new_texts = region(new, new_top, new.layer(*key))
        if old_shapes.is_empty() and new_shapes.is_empty() and not old_texts and not new_texts:
            continue
        xor = old_shapes ^ new_shapes
        area = xor.area() * old.dbu * old.dbu
        rows.append((name, key, old_shapes.count(), new_shapes.count(), xor.count(), area,
                     len(old_texts), len(new_texts), old_texts != new_texts))
    lines.append("  the top's own shapes and those of its via cells, by layer")
    lines.append(f"  {'layer':10} {'GDS':7} {'shapes before':>13} {'after':>9} {'XOR polygons':>12} {'XOR um2':>9} "
                 f"{'labels':>7} {'after':>6}")
    for name, key, old_count, new_count, polygons, area, old_labels, new_labels, labels_moved in rows:
        lines.append(f"  {name:10} {key[0]:>3}/{key[1]:<3} {old_count:13} {new_count:9} {polygons:12} {area:9.3f} "
                     f"{old_labels:7} {new_labels:6}{'  labels differ' if labels_moved else ''}")
    differ = [row[0] for row in rows if row[2] != row[3] or row[4] or row[8]]
    held = [row[0] for row in rows if row[0] not in differ]
    lines.append(f"  layers that differ: {', '.join(differ) if differ else 'none'}")
    lines.append(f"  layers held: {', '.join(held)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the earlier release's folder of the level's views")
    parser.add_argument("--after", required=True, help="the later release's folder")
    parser.add_argument("--layers", required=True, help="KLayout layer properties, for the layers' names")
    parser.add_argument("--threshold", type=float, default=1.0, help="arcs that move by this many ps are listed")
    parser.add_argument("--close", type=float, default=0.5, help="smaller moves listed one by one")
    parser.add_argument("--show", action="append", default=[], help="a port whose arcs are listed in any case")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--via-prefix", default="VIA_")
    parser.add_argument("--output", help="file for the figures, besides the standard output")
    arguments = parser.parse_args()

    before, after = Path(arguments.before), Path(arguments.after)
    level = after.name
    try:
        if before.name != level:
            raise CompareError(f"{before} and {after} are not folders of the same level")
        lines = [f"{level}: views in {after} against {before}", ""]

        # timing models first, the quickest to read
        lines += compare_models(before, after, arguments.threshold, arguments.close, set(arguments.show))
        lines.append("")

        lines.append("files")
        for name in [f"{level}.lef", f"{level}_func.sdc", f"{level}_shift.sdc"]:
            try:
                same = (before / name).read_bytes() == (after / name).read_bytes()
            except OSError as error:
                raise CompareError(f"cannot read {error.filename}")
            lines.append(f"  {name:24} {'the same' if same else 'differ'}")
        lines.append("")

        lines += compare_netlists(before / f"{level}.v", after / f"{level}.v", arguments.spare_prefix)
        lines.append("")
        lines += compare_spef(before / f"{level}_slow.spef", after / f"{level}_slow.spef")
        lines.append("")
        lines += compare_gds(before / f"{level}.gds", after / f"{level}.gds", layer_names(arguments.layers),
                             arguments.via_prefix)
    except (CompareError, figures.InputError, OSError) as error:
        sys.exit(f"HANDOFF COMPARE FAIL: {error}")

    text = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
