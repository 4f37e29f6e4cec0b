#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cell layouts of the kit."""

import argparse
import re
import struct
import sys

import klayout.db as db


# Every stream carries this date in its library and structure headers in
# place of the time of the run, so that a rebuild of one layout gives the
# same bytes and a hand-off manifest's digest can be reproduced.
FIXED_DATE = (2026, 1, 1, 0, 0, 0)

# GDSII record types whose data is a modification and an access date
DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


class StreamError(Exception):
    pass


def fix_dates(data, date=FIXED_DATE):
    """The stream with every BGNLIB and BGNSTR date set to date."""
    stamp = struct.pack(">12h", *date, *date)
    out = bytearray(data)
    offset = dated = 0
    while offset < len(out):
        if offset + 4 > len(out):
            raise StreamError(f"a record header is cut off at byte {offset}")
        length, kind = struct.unpack_from(">HH", out, offset)
        if length < 4 or offset + length > len(out):
            raise StreamError(f"a record of {length} bytes at byte {offset} does not fit the stream")
        if kind in DATED_RECORDS:
            if length != 28:
                raise StreamError(f"a dated record of {length} bytes at byte {offset}, not 28")
            out[offset + 4:offset + 28] = stamp
            dated += 1
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    if not dated:
        raise StreamError("the stream holds no dated record")
    return bytes(out)


def write_gds(layout, path):
    """Writes the layout as GDSII with the fixed date."""
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)
    with open(path, "rb") as handle:
        data = handle.read()
    with open(path, "wb") as handle:
        handle.write(fix_dates(data))


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def read_def(path, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # the technology file names its LEF relative to the flow's folder
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--cells", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="$^", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs = args.lefs.split()
    layout = read_def(args.def_file, args.technology, lefs)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise StreamError(f"the DEF gives {len(tops)} top cells")
    top = tops[0]

    sources = []
    for path in args.cells.split():
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            raise StreamError(f"{path} has a unit of {source.dbu} um, the DEF {layout.dbu} um")
        sources.append(source)

    # Each instance's cell takes the kit's layout in place of its LEF view.
    masters = lef_macros(lefs)
    empty = re.compile(args.empty)
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        cell.clear()
        found = [source.cell(cell.name) for source in sources if source.has_cell(cell.name)]
        if found:
            cell.copy_tree(found[0])
        elif empty.fullmatch(cell.name):
            print(f"{cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
    if missing:
        raise StreamError(f"no layout for {', '.join(sorted(missing))}")

    # Pin shapes also go to the drawn datatype, which the design rule deck
    # and the top's wires see.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)
    print(f"{copied} pin shapes copied to the drawn datatype")

    write_gds(layout, args.output)
    print(f"wrote {args.output}: {layout.cells()} cells, top {top.name}")


if __name__ == "__main__":
    try:
        main()
    except (StreamError, OSError, RuntimeError) as error:
        sys.exit(f"error: {error}")
