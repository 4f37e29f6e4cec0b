#!/usr/bin/env python3
"""Draws the window of a metal-only change: the changed layout's wiring on
M1 to M5 in dim colours, what differs from the layout before the change in
bright ones, and the spares that the change uses framed and named."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of M1 to M5 and V1 to V4 in the kit's layer map
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5"}
CUTS = {21: "V1", 25: "V2", 35: "V3", 45: "V4"}
DIM = {19: 0x1c1c1c, 20: 0x1c1c38, 30: 0x183018, 40: 0x301818, 50: 0x282828}
BRIGHT = {19: 0xffffff, 20: 0x6090ff, 30: 0x60ff60, 40: 0xff6060, 50: 0xffc040}


def used_spares(patch):
    names = []
    with open(patch) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words and words[0] == "connect" and words[1].startswith("spare_"):
                name = words[1].rsplit("/", 1)[0]
                if name not in names:
                    names.append(name)
    if not names:
        sys.exit(f"eco image: {patch} uses no spare")
    return names


def placed(def_path, names):
    units = None
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(1) in names:
                found[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"eco image: {', '.join(missing)} not placed in {def_path}")
    return found


def flat_region(layout, top, layer, datatype, window):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec_touching(index, window))
    return region & db.Region(window)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the change")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    spares = placed(args.def_file, used_spares(args.patch))
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    x0, y0, x1, y1 = (float(value) for value in args.window.split(","))
    window = db.DBox(x0, y0, x1, y1).to_itype(after.dbu)

    # a flat copy of the window, and the shapes that differ
    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell("eco")
    changed = 0
    for number in list(METALS) + list(CUTS):
        old = flat_region(before, before.top_cells()[0], number, 0, window)
        new = flat_region(after, after.top_cells()[0], number, 0, window)
        top.shapes(picture.layer(number, 0)).insert(new)
        difference = old ^ new
        changed += difference.count()
        # widened so that a single track shows at the picture's scale
        top.shapes(picture.layer(number, 1)).insert(difference.sized(int(0.08 / picture.dbu)))

    # each spare framed, with its name in a column to the right of the
    # window's spares, one line each, since the cells stand too close
    marker = picture.layer(1000, 0)
    right = max(x for x, _ in spares.values()) + 3.0
    for line, (name, (x, y)) in enumerate(sorted(spares.items(), key=lambda item: -item[1][1])):
        box = db.DBox(x - 0.3, y - 0.3, x + 0.9, y + 0.6)
        frame = db.Region(box.to_itype(picture.dbu)) - db.Region(box.enlarged(-0.12, -0.12).to_itype(picture.dbu))
        top.shapes(marker).insert(frame)
        label_y = min(y1 - 2.0, max(y + 6.0, 20.0)) - 1.6 * line
        top.shapes(marker).insert(db.DText(name.replace("spare_", ""), db.DTrans(right, label_y)))
        lead = db.DPath([db.DPoint(x + 0.9, y + 0.15), db.DPoint(right - 0.2, label_y + 0.3)], 0.08)
        top.shapes(marker).insert(lead)

    view = lay.LayoutView()
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    view.max_hier()
    for properties in view.each_layer():
        info = picture.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        if info is None:
            continue
        if info.layer == 1000:
            colour = 0xffff00
        elif info.layer in METALS:
            colour = BRIGHT[info.layer] if info.datatype == 1 else DIM[info.layer]
        else:
            colour = 0xffffff if info.datatype == 1 else 0x202020
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.set_config("background-color", "#000000")
    view.set_config("default-text-size", "0.6")
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.output, args.width, int(args.width * (y1 - y0) / (x1 - x0)))
    print(f"{changed} changed shapes on M1 to M5 and V1 to V4 drawn in {args.output}")


if __name__ == "__main__":
    main()
