#!/usr/bin/env python3
"""Streams the routed top to GDS with the kit's cell layouts and the
hardened engine's own GDS."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from stream import StreamError, lef_macros, read_def, write_gds  # noqa: E402


def block_layout(path, name, keep):
    """The block's GDS with its own cells, such as vias, renamed after the
    block, so that they cannot meet the top's. Its top and the kit's and
    the macros' cells (keep) stay as they are."""
    block = db.Layout()
    block.read(path)
    tops = block.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        raise StreamError(f"{path} has the top cells {[cell.name for cell in tops]}, not {name} alone")
    for cell in block.each_cell():
        if cell.name != name and not keep(cell.name):
            cell.name = f"{name}_{cell.name}"
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--cells", required=True, help="GDS files of the kit's cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block and its GDS")
    parser.add_argument("--empty", default="$^", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lefs = args.lefs.split()
    layout = read_def(args.def_file, args.technology, lefs)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise StreamError(f"the DEF gives {len(tops)} top cells")
    top = tops[0]
    masters = lef_macros(lefs)

    sources = []
    for path in args.cells.split():
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            raise StreamError(f"{path} has a unit of {source.dbu} um, the DEF {layout.dbu} um")
        sources.append(source)

    # Each block's cell takes the block's GDS in place of its abstract. The
    # GDS is read into the layout, which replaces the cell of the same name
    # with all below it; the kit's cells in it are replaced again below.
    empty = re.compile(args.empty)
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not layout.has_cell(name):
            raise StreamError(f"the DEF places no {name}")
        renamed = block_layout(path, name, lambda cell: cell in masters or empty.fullmatch(cell))
        if abs(renamed.dbu - layout.dbu) > 1e-12:
            raise StreamError(f"{path} has a unit of {renamed.dbu} um, the DEF {layout.dbu} um")
        layout.cell(name).clear()
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, f"{name}.gds")
            renamed.write(copy)
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
            layout.read(copy, options)
        blocks[name] = path
        print(f"{name} from {path}: {renamed.cells()} cells")

    # Each other instance's cell takes the kit's layout in place of its LEF
    # view.
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters or cell.name in blocks:
            continue
        found = [source.cell(cell.name) for source in sources if source.has_cell(cell.name)]
        if found:
            cell.clear()
            cell.copy_tree(found[0])
        elif empty.fullmatch(cell.name):
            cell.clear()
            print(f"{cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
    if missing:
        raise StreamError(f"no layout for {', '.join(sorted(missing))}")

    # Reading the block's GDS leaves its unused cells as further top cells.
    for extra in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        extra.prune_cell()
    if len(layout.top_cells()) != 1:
        raise StreamError(f"{len(layout.top_cells())} top cells remain")

    # The top's pin shapes also go to the drawn datatype, which the design
    # rule deck and the layout trace see. The blocks' pins are already drawn.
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
