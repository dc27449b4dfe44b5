#!/usr/bin/env python3
"""Per-layer XOR of two GDS files of one cell: the layers whose shapes differ, and whether any of
them is a base layer (one that the technology LEF holds as no routing layer or cut above one)."""
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_lef_gds import read_technology  # noqa: E402


def wiring_layers(tech_lef):
    """Names of the routing layers of a technology LEF and of the cut layers above the first of them;
    a contact below the first metal belongs to the cells' base layers."""
    if not os.path.isfile(tech_lef):
        sys.exit("gds_xor: no technology LEF %s" % tech_lef)
    with open(tech_lef) as handle:
        text = handle.read()
    names = set()
    for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
        if kind and (kind.group(1) == "ROUTING" or (kind.group(1) == "CUT" and names)):
            names.add(match.group(1))
    if not names:
        sys.exit("gds_xor: %s has no routing or cut layer" % tech_lef)
    return names


def load(path, cell):
    if not os.path.isfile(path):
        sys.exit("gds_xor: no GDS %s" % path)
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(cell)
    if top is None:
        sys.exit("gds_xor: %s has no cell %s" % (path, cell))
    return layout, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    layers = read_technology(args.tech)
    names = {}
    for table, suffix in ((layers.drawing, ""), (layers.pin, ".PIN"), (layers.label, ".LABEL")):
        for name, pairs in table.items():
            for pair in pairs:
                names.setdefault(pair, set()).add(name + suffix)
    wiring = wiring_layers(args.tech_lef)

    before, before_top = load(args.before, args.cell)
    after, after_top = load(args.after, args.cell)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("gds_xor: the two files have different database units")
    pairs = sorted({(info.layer, info.datatype) for info in before.layer_infos()} |
                   {(info.layer, info.datatype) for info in after.layer_infos()})

    lines = ["layer datatype name kind shapes_before shapes_after xor_polygons"]
    changed = []
    base_changed = []
    for layer, datatype in pairs:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        count = difference.count()
        label = "/".join(sorted(names.get((layer, datatype), {"-"})))
        plain = {name.split(".")[0] for name in names.get((layer, datatype), set())}
        kind = "wiring" if plain and plain <= wiring else "base"
        lines.append("%d %d %s %s %d %d %d" % (layer, datatype, label, kind, regions[0].count(), regions[1].count(), count))
        if count:
            changed.append("%d/%d %s" % (layer, datatype, label))
            if kind == "base":
                base_changed.append("%d/%d %s" % (layer, datatype, label))

    lines.append("layers with differences: %s" % (", ".join(changed) if changed else "none"))
    lines.append("base layers with differences: %s" % (", ".join(base_changed) if base_changed else "none"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if base_changed else 0


if __name__ == "__main__":
    sys.exit(main())
