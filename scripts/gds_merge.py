#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' own layout from the kit's GDS."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options.dup()
    config = options.lefdef_config
    # Paths in the technology file count from the DEF's folder, so every
    # file is given here with its full path instead
    if config.map_file and not os.path.isabs(config.map_file):
        config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False

    cells = []
    for name in args.gds:
        library = db.Layout()
        library.read(name)
        cells.append(library)
    config.macro_layouts = cells
    # Cells come from the GDS alone; a cell missing there is an error below
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds_merge: {len(top)} top cells in {args.def_file}")
    top = top[0]

    available = {cell.name for library in cells for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in used if name not in available and not name.startswith(("VIA", "via")))
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if missing or empty:
        sys.exit(f"gds_merge: cells without layout: {', '.join((missing + empty)[:20])}")

    vias = sum(1 for index in top.each_child_cell() if layout.cell(index).name not in available)
    # no time stamps, so that a rebuild writes the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"gds_merge: {args.out}, top {top.name}, {len(used)} kinds of cell, {vias} via cells, "
          f"{top.child_instances()} instances, dbu {layout.dbu}")


if __name__ == "__main__":
    main()
