#!/usr/bin/env python3
# ============================================================================
# gds.py : GDS of a routed level, with cell and block layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def read_options(arguments, macro_mode, layouts):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology's LEF paths count from the DEF's folder. Absolute paths
    # are given instead, because a LEF that is not found costs the vias with
    # a warning only.
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False

    # Macros without a layout keep their LEF pins, on the pin datatype of
    # the technology, and nothing of their obstructions.
    lefdef.produce_lef_pins = True
    lefdef.lef_pins_suffix = lefdef.pins_suffix
    lefdef.lef_pins_datatype = lefdef.pins_datatype

    lefdef.macro_resolution_mode = macro_mode
    lefdef.macro_layouts = layouts
    options.lefdef_config = lefdef
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells and blocks")
    parser.add_argument("--abstract", nargs="*", default=[], help="macros without a layout, drawn from their LEF")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in arguments.gds:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    drawn = db.Layout()
    drawn.read(arguments.def_file, read_options(arguments, 1, []))
    options = read_options(arguments, 0, layouts)

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {arguments.top}")

    for name in arguments.abstract:
        cell, source = layout.cell(name), drawn.cell(name)
        if cell is not None and source is not None:
            cell.copy_tree(source)

    # empty cells and macros left to their LEF
    empty = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_empty() and child.child_cells() == 0:
            empty.append(child.name)
    held = set()
    for layout_of_cells in layouts:
        held.update(cell.name for cell in layout_of_cells.each_cell())
    # vias are drawn by the DEF reader itself
    names = {layout.cell(cell).name for cell in top.each_child_cell()}
    drawn_from_lef = sorted(name for name in names - held if not name.startswith("VIA_"))
    unexpected = [name for name in drawn_from_lef if name not in arguments.abstract]
    print(f"gds: {len(list(top.each_child_cell()))} cells under {arguments.top}, "
          f"{len(drawn_from_lef)} from LEF: {' '.join(drawn_from_lef) or 'none'}")
    if empty:
        sys.exit(f"gds: empty cells {' '.join(sorted(empty))}")
    if unexpected:
        sys.exit(f"gds: no layout for {' '.join(unexpected)}")

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_top():
            sys.exit(f"gds: a second top cell {cell.name}")

    layout.write(arguments.output)
    print(f"gds: wrote {arguments.output}")


if __name__ == "__main__":
    main()
