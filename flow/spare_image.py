#!/usr/bin/env python3
"""Draws a routed layout with its spare-cell clusters framed and named."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def cell_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS\s+BLOCK", body, re.M):
                blocks.add(name)
    return sizes, blocks


def macro_boxes(def_path, sizes, blocks):
    units = None
    boxes = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) in blocks:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                boxes.append(db.DBox(x, y, x + width, y + height))
    return boxes


def spare_boxes(def_path, sizes):
    units = None
    boxes = {}
    pattern = re.compile(r"^\s*-\s+(spare_([a-z0-9]+)_\S+)\s+(\S+)\s+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if not match:
                continue
            if units is None or match.group(3) not in sizes:
                sys.exit(f"spare image: cannot size {match.group(1)} ({match.group(3)}) in {def_path}")
            width, height = sizes[match.group(3)]
            x, y = int(match.group(4)) / units, int(match.group(5)) / units
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.DBox(x, y, x + width, y + height)
            cluster = match.group(2)
            boxes[cluster] = boxes[cluster] + box if cluster in boxes else box
    if not boxes:
        sys.exit(f"spare image: no spare cell in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="cell and macro LEF files")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, blocks = cell_sizes(args.lefs.split())
    boxes = spare_boxes(args.def_file, sizes)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()[0]

    # frames of 0.4 um around each cluster, 1.5 um clear of its cells
    marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
    for cluster, box in sorted(boxes.items()):
        outer = box.enlarged(1.9, 1.9)
        inner = box.enlarged(1.5, 1.5)
        frame = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
        top.shapes(marker).insert(frame)
        top.shapes(marker).insert(db.DText(cluster, db.DTrans(outer.left, outer.top + 0.3)))

    # outlines of the macros, whose layouts may be empty
    outline = layout.layer(db.LayerInfo(1001, 0, "macros"))
    for box in macro_boxes(args.def_file, sizes, blocks):
        frame = db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-0.4, -0.4).to_itype(layout.dbu))
        top.shapes(outline).insert(frame)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.max_hier()
    # the wiring of M2 to M6 in dim colours under the frames
    colours = {20: 0x404080, 30: 0x306030, 40: 0x603030, 50: 0x505050, 60: 0x604060}
    for properties in view.each_layer():
        info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
        if info is not None and info.layer == 1000:
            properties.fill_color = 0xffff00
            properties.frame_color = 0xffff00
            properties.dither_pattern = 0
        elif info is not None and info.layer == 1001:
            properties.fill_color = 0xc0c0c0
            properties.frame_color = 0xc0c0c0
            properties.dither_pattern = 0
        elif info is not None and info.datatype == 0 and info.layer in colours:
            properties.fill_color = colours[info.layer]
            properties.frame_color = colours[info.layer]
            properties.dither_pattern = 0
        else:
            properties.visible = False
    view.set_config("background-color", "#000000")
    view.set_config("default-text-size", "1.5")
    view.zoom_fit()
    die = top.dbbox()
    height = int(args.width * die.height() / die.width())
    view.save_image(args.output, args.width, height)
    print(f"{len(boxes)} spare clusters framed in {args.output}")


if __name__ == "__main__":
    main()
