#!/usr/bin/env python3
"""Picture of chosen cells on the die, such as an ECO's or the spare groups: every placed cell in grey,
the chosen ones in red, and the wiring of chosen nets in blue."""
import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def cell_sizes(lef_paths):
    """Width and height of each macro, in microns."""
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(def_path):
    """Die box in DEF units, units per micron, and each placed component's name, master and origin."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit("cells_picture: no UNITS, DIEAREA or COMPONENTS in %s" % def_path)
    placed = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                         re.M)
    for match in pattern.finditer(section.group(1)):
        placed.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4)),
                       match.group(5)))
    return [int(value) for value in die.groups()], int(units.group(1)), placed


def net_wires(def_path, names):
    """Centre-line segments of the named nets' routing, in DEF units."""
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit("cells_picture: no NETS in %s" % def_path)
    segments = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name = entry.group(1)
        if name not in names:
            continue
        found = segments.setdefault(name, [])
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry.group(2))[1:]:
            previous = None
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                x = previous[0] if point.group(1) == "*" else int(point.group(1))
                y = previous[1] if point.group(2) == "*" else int(point.group(2))
                if previous is not None and (x, y) != previous:
                    found.append((previous, (x, y)))
                previous = (x, y)
    missing = [name for name in names if not segments.get(name)]
    if missing:
        sys.exit("cells_picture: no wiring in %s for %s" % (def_path, " ".join(missing)))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the cell list, one name first on each line; # starts a comment")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--nets", help="net list, the name last on each line; # starts a comment")
    parser.add_argument("--skip", nargs="*", default=[], help="masters left out of the picture, such as fill")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    die, scale, placed = components(args.def_path)
    with open(args.cells) as handle:
        eco = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("cells")
    outline = layout.layer(1, 0)
    released = layout.layer(2, 0)
    added = layout.layer(3, 0)
    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    found = 0
    for name, master, x, y, orientation in placed:
        if any(fnmatch.fnmatch(master, pattern) for pattern in args.skip):
            continue
        if master not in sizes:
            sys.exit("cells_picture: no LEF size for %s" % master)
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(round(width * scale)), y + int(round(height * scale)))
        if name in eco:
            found += 1
            # Drawn larger than the cell itself, so that a single cell shows at this size
            top.shapes(added).insert(box.enlarged(int(0.004 * (die[2] - die[0]))))
        else:
            top.shapes(released).insert(box)
    if found != len(eco):
        sys.exit("cells_picture: %d of the %d listed cells are in the layout" % (found, len(eco)))
    wires = layout.layer(4, 0)
    segment_count = 0
    if args.nets:
        with open(args.nets) as handle:
            names = {line.split()[-1] for line in handle if line.strip() and not line.startswith("#")}
        width = int(0.002 * (die[2] - die[0]))
        for segments in net_wires(args.def_path, names).values():
            for start, end in segments:
                top.shapes(wires).insert(db.Path([db.Point(*start), db.Point(*end)], width))
                segment_count += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "cells"
    for layer, (frame, fill, pattern) in {1: ("#000000", "#ffffff", 1), 2: ("#a0a0a0", "#d0d0d0", 0),
                                          3: ("#c00000", "#ff2020", 0), 4: ("#0030c0", "#2060ff", 0)}.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layer, index + 1)
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print("cells_picture: %d chosen cells of %d placed components, fill and taps included, %d wire segments, %s"
          % (found, len(placed), segment_count, args.out))


if __name__ == "__main__":
    main()
