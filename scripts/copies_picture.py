#!/usr/bin/env python3
"""Picture of the derivative's table region: the three copies in red, green and blue, the read voters
in yellow and every other cell in grey, cropped to the box around the table copies."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from cells_picture import cell_sizes, components

KINDS = [
    ("copy 0", re.compile(r"^u_(tables|control)\.g_copy\[0\]\."), "#c00000", "#ff3030"),
    ("copy 1", re.compile(r"^u_(tables|control)\.g_copy\[1\]\."), "#008000", "#30c030"),
    ("copy 2", re.compile(r"^u_(tables|control)\.g_copy\[2\]\."), "#0030c0", "#3070ff"),
    ("read voters", re.compile(r"^u_tables\.g_(cal|thr)\[\d+\]\.u_vote\."), "#a08000", "#f0d000"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--margin", type=float, default=20.0, help="microns around the copies")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    die, scale, placed = components(args.def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("copies")
    layers = [layout.layer(index + 2, 0) for index in range(len(KINDS) + 1)]
    counts = [0] * (len(KINDS) + 1)
    box = None
    for name, master, x, y, orientation in placed:
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in sizes:
            sys.exit("copies_picture: no LEF size for %s" % master)
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = db.Box(x, y, x + int(round(width * scale)), y + int(round(height * scale)))
        kind = next((index for index, (_, pattern, _, _) in enumerate(KINDS) if pattern.match(name)), len(KINDS))
        top.shapes(layers[kind]).insert(shape)
        counts[kind] += 1
        if kind < 3 and name.startswith("u_tables."):
            box = shape if box is None else box + shape
    if box is None or min(counts[:4]) == 0:
        sys.exit("copies_picture: %s holds %s cells of the copies and read voters"
                 % (args.def_path, "/".join(str(count) for count in counts[:4])))
    box = box.enlarged(int(args.margin * scale))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "copies"
    colours = [("#a0a0a0", "#d8d8d8")] + [(frame, fill) for _, _, frame, fill in KINDS]
    for number, (frame, fill) in zip([len(KINDS) + 2] + list(range(2, len(KINDS) + 2)), colours):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(box.left / scale, box.bottom / scale, box.right / scale, box.top / scale))
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print("copies_picture: %s, %d other cells; region %.1f x %.1f um at (%.1f, %.1f), %s"
          % (", ".join("%s %d" % (kind[0], count) for kind, count in zip(KINDS, counts)), counts[-1],
             box.width() / scale, box.height() / scale, box.left / scale, box.bottom / scale, args.out))


if __name__ == "__main__":
    main()
