#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' layout merged in from the kit's GDS.

Run from the project's root:
    $PYTHON_EXE scripts/write_gds.py DEF GDS --top xbar --tech LYT --lef LEF... --gds GDS...
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the flow's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layout")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (a regular expression)")
    arguments = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, and a wrong one costs the vias
    # with only a warning, so every LEF is given here by its absolute path.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    for path in options.lefdef_config.lef_files:
        if not os.path.isfile(path):
            sys.exit(f"write_gds: no LEF at {path}")
    # placement blockages and regions are no mask layers
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"write_gds: {arguments.def_file} has no cell {arguments.top}")

    # the cells' abstracts give way to their layout; the DEF's vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"write_gds: {errors} errors, {arguments.gds_file} not written")

    merged.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}")


if __name__ == "__main__":
    main()
