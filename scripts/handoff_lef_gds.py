#!/usr/bin/env python3
"""The hand-off abstract against its GDS: outline, pin names, pin layers and pin shapes."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def stop(text):
    sys.exit("lef-gds: FAIL %s" % text)


class LayerMap:
    """GDS layers of each LEF layer: drawing, pin and label datatypes, and the die outline."""

    def __init__(self):
        self.drawing, self.pin, self.label = {}, {}, {}
        self.outline = None
        self.source = ""

    def add(self, table, layer, pair):
        table.setdefault(layer, set()).add(pair)


def read_technology(path):
    if not os.path.isfile(path):
        stop("no technology file %s" % path)
    try:
        lefdef = ElementTree.parse(path).getroot().find("reader-options/lefdef")
    except ElementTree.ParseError as error:
        stop("%s does not parse: %s" % (path, error))
    if lefdef is None:
        stop("%s has no LEF/DEF reader options" % path)
    map_file = (lefdef.findtext("map-file") or "").strip()
    if map_file:
        return read_map_file(os.path.join(os.path.dirname(os.path.abspath(path)), map_file))
    outline = (lefdef.findtext("cell-outline-layer") or "").strip()
    return read_layer_map(lefdef.findtext("layer-map") or "", outline, path)


def read_layer_map(expression, outline, path):
    """layer_map('M1 : 19/0';'M1.PIN : 19/251';...) of a KLayout technology."""
    match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", expression, re.S)
    if not match or not match.group(1).strip():
        stop("%s has no layer map for LEF/DEF" % path)
    layers = LayerMap()
    layers.source = "%s, layer map" % path
    for item in re.split(r"';\s*'", match.group(1).strip().strip("'")):
        found = re.fullmatch(r"\s*(\w+)(\.PIN|\.LABEL)?\s*:\s*(\d+)/(\d+)\s*", item)
        if not found:
            stop("unparsed layer map entry in %s: %s" % (path, item))
        name, purpose, pair = found.group(1), found.group(2), (int(found.group(3)), int(found.group(4)))
        if name == outline and not purpose:
            layers.outline = (name, pair)
        table = {None: layers.drawing, ".PIN": layers.pin, ".LABEL": layers.label}[purpose]
        layers.add(table, name, pair)
    if layers.outline is None:
        stop("%s maps no outline layer %s" % (path, outline or "(none named)"))
    return layers


def read_map_file(path):
    """The kit's stream map: LAYER PURPOSES GDS_LAYER GDS_DATATYPE, and NAME LAYER/PIN for labels."""
    if not os.path.isfile(path):
        stop("no layer map file %s" % path)
    layers = LayerMap()
    layers.source = path
    pins = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            stop("unparsed line %s:%d: %s" % (path, number, line.rstrip()))
        name, purposes, pair = fields[0], fields[1].split(","), (int(fields[2]), int(fields[3]))
        if name == "NAME":
            if purposes[0].endswith("/PIN"):
                layers.add(layers.label, purposes[0][:-4], pair)
            continue
        if name == "DIEAREA":
            layers.outline = ("DIEAREA", pair)
            continue
        if "NET" in purposes:
            layers.add(layers.drawing, name, pair)
        if "PIN" in purposes or "LEFPIN" in purposes:
            pins.setdefault(name, []).append((pair, "NET" in purposes))
    # A layer's own pin datatype is the one that carries no routing, where the map gives one
    for name, entries in pins.items():
        own = [pair for pair, routing in entries if not routing] or [pair for pair, _ in entries]
        for pair in own:
            layers.add(layers.pin, name, pair)
    if layers.outline is None:
        stop("%s maps no DIEAREA" % path)
    return layers


def read_lef(path, cell):
    """SIZE, FOREIGN and every pin's rectangles per layer from a block's abstract; any other line fails."""
    if not os.path.isfile(path):
        stop("no LEF %s" % path)
    macro = {"pins": {}, "size": None, "foreign": None, "units": None}
    state, pin, layer, found = "top", None, None, False
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        where = "%s:%d" % (path, number)

        def unparsed():
            stop("unparsed line %s: %s" % (where, line.rstrip()))

        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and text.endswith(";"):
                continue
            if words == ["UNITS"]:
                state = "units"
            elif words[0] == "MACRO" and len(words) == 2:
                if words[1] != cell:
                    unparsed()
                state, found = "macro", True
            elif words == ["END", "LIBRARY"]:
                state = "end"
            else:
                unparsed()
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                macro["units"] = float(words[2])
            elif words == ["END", "UNITS"]:
                state = "top"
            else:
                unparsed()
        elif state == "macro":
            if words[0] == "FOREIGN" and len(words) in (2, 4):
                macro["foreign"] = (words[1], tuple(float(value) for value in words[2:]) or (0.0, 0.0))
            elif words[0] == "ORIGIN" and len(words) == 3:
                if float(words[1]) or float(words[2]):
                    stop("%s: an ORIGIN other than 0 0 is not handled" % where)
            elif words[0] in ("CLASS", "SYMMETRY", "SITE") and text.endswith(";"):
                continue
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in macro["pins"]:
                    stop("%s: pin %s given twice" % (where, pin))
                macro["pins"][pin] = {}
                state = "pin"
            elif words == ["OBS"]:
                state, layer = "obs", None
            elif words == ["END", cell]:
                state = "top"
            else:
                unparsed()
        elif state == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2 and text.endswith(";"):
                continue
            if words[0].startswith("ANTENNA") and text.endswith(";"):
                continue
            if words == ["PORT"]:
                state, layer = "port", None
            elif words == ["END", pin]:
                state = "macro"
            else:
                unparsed()
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 2 and text.endswith(";"):
                layer = words[1]
            elif words[0] == "RECT" and layer and text.endswith(";"):
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    unparsed()
                if state == "port":
                    box = tuple(float(value) for value in values)
                    macro["pins"][pin].setdefault(layer, []).append(box)
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                unparsed()
        else:
            unparsed()
    if not found:
        stop("%s holds no macro %s" % (path, cell))
    if state not in ("top", "end"):
        stop("%s ends inside the macro (%s)" % (path, state))
    if macro["size"] is None or macro["foreign"] is None:
        stop("%s gives no SIZE or no FOREIGN for %s" % (path, cell))
    return macro


def pairs_text(pairs):
    return "+".join("%d/%d" % pair for pair in sorted(pairs))


def compact(names):
    """Bus bits in ranges: pwdata[12] ... pwdata[31] as pwdata[12:31]."""
    buses, out = {}, []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            out.append(name)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            out.append("%s[%d]" % (bus, start) if start == previous else "%s[%d:%d]" % (bus, start, previous))
            if bit is not None:
                start = previous = bit
    return " ".join(out)


def netlist_body(path, cell):
    if not os.path.isfile(path):
        stop("no netlist %s" % path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+%s\b.*?;(.*?)\bendmodule\b" % re.escape(cell), text, re.S)
    if not match:
        stop("no module %s in %s" % (cell, path))
    # the body without its declarations
    return re.sub(r"\b(?:input|output|inout|wire)\b[^;]*;", "", match.group(1))


class Comparison:
    def __init__(self, layout, layers, netlist=None, cell=None):
        self.layout = layout
        self.layers = layers
        self.netlist = netlist
        self.cell = cell
        self.top = layout.top_cell()
        self.problems = []

    def fail(self, text):
        self.problems.append(text)
        print("lef-gds: FAIL %s" % text)

    def units(self, value, what):
        """Microns to whole GDS database units; a value off the grid fails."""
        scaled = value / self.layout.dbu
        if abs(scaled - round(scaled)) > 1e-6:
            self.fail("%s (%g um) is off the GDS grid of %g um" % (what, value, self.layout.dbu))
        return int(round(scaled))

    def box(self, values, what):
        return db.Box(*(self.units(value, what) for value in values))

    def region(self, pairs, box=None):
        """Shapes of the top cell on these layers; with a box, those of the whole tree that touch it."""
        region = db.Region()
        for pair in pairs:
            index = self.layout.find_layer(*pair)
            if index is None:
                continue
            region.insert(self.top.shapes(index) if box is None else self.top.begin_shapes_rec_touching(index, box))
        return region.merged()

    def outline(self, macro):
        name, pair = self.layers.outline
        width, height = macro["size"]
        expected = self.box((0.0, 0.0, width, height), "SIZE")
        index = self.layout.find_layer(*pair)
        shapes = [shape.bbox() for shape in self.top.shapes(index).each()] if index is not None else []
        print("lef-gds: outline layer %s %d/%d (%s): %s" % (name, pair[0], pair[1], self.layers.source,
              ", ".join(str(box.to_dtype(self.layout.dbu)) for box in shapes) or "no shape"))
        if shapes != [expected]:
            self.fail("the outline on %d/%d is not one box of the LEF SIZE %g BY %g" % (pair + (width, height)))
        bbox = self.top.bbox()
        print("lef-gds: LEF SIZE %g BY %g, GDS top cell %s, bounding box %s" % (
            width, height, self.top.name, bbox.to_dtype(self.layout.dbu)))
        if bbox != expected:
            self.fail("the top cell's bounding box %s is not the LEF outline" % bbox.to_dtype(self.layout.dbu))

    def unconnected(self, names):
        """Those of the ports that the netlist's module body never names."""
        if not self.netlist:
            return set()
        body = netlist_body(self.netlist, self.cell)
        free = set()
        for name in names:
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match:
                pattern = r"(?<![\w$\\])%s(?:\s*\[\s*%s\s*\]|(?![\w$\[]))" % (re.escape(match.group(1)), match.group(2))
            else:
                pattern = r"(?<![\w$\\])%s(?![\w$\[])" % re.escape(name)
            if not re.search(pattern, body):
                free.add(name)
        return free

    def labels(self):
        """Every text of the top cell: (string, point, LEF layer of its label datatype or None)."""
        owners = {pair: name for name, pairs in self.layers.label.items() for pair in pairs}
        texts = []
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            for shape in self.top.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                texts.append((text.string, db.Point(text.x, text.y), owners.get((info.layer, info.datatype)),
                              "%d/%d" % (info.layer, info.datatype)))
        return texts

    def pins(self, macro):
        texts = self.labels()
        by_name = {}
        for string, point, layer, pair in texts:
            if layer is None:
                self.fail("text %s on %s, which is no label layer of the map" % (string, pair))
                continue
            by_name.setdefault(string, []).append((layer, point))
        for name in sorted(set(by_name) - set(macro["pins"])):
            self.fail("the GDS labels %s on %s, which the LEF does not have" % (
                name, ", ".join(sorted({layer for layer, _ in by_name[name]}))))

        used = sorted({layer for pin in macro["pins"].values() for layer in pin})
        counts, shapes, bare = {}, {}, {}
        for layer in used:
            if layer not in self.layers.pin or layer not in self.layers.drawing or layer not in self.layers.label:
                self.fail("the map gives no pin, drawing or label datatype of %s" % layer)
                continue
            pin_region = self.region(self.layers.pin[layer])
            lef_region = db.Region()
            for name, pin in macro["pins"].items():
                for box in pin.get(layer, []):
                    target = self.box(box, "pin %s" % name)
                    lef_region.insert(target)
                    piece = db.Region(target)
                    if not (piece - pin_region).is_empty():
                        self.fail("pin %s: %s %s is not covered by GDS pin shapes on %s" % (
                            name, layer, box, pairs_text(self.layers.pin[layer])))
                    elif (piece & self.region(self.layers.drawing[layer], target)).is_empty():
                        bare.setdefault(name, []).append(layer)
                    counts[layer] = counts.get(layer, 0) + 1
            stray = pin_region.not_interacting(lef_region)
            if not stray.is_empty():
                self.fail("%d GDS pin shapes on %s touch no LEF pin, the first at %s" % (
                    stray.count(), layer, stray.bbox().to_dtype(self.layout.dbu)))
            shapes[layer] = pin_region.count()

        # A pin shape without drawn metal is a port that the netlist leaves unconnected
        if bare:
            unconnected = self.unconnected(sorted(bare))
            for name in sorted(bare):
                if name not in unconnected:
                    self.fail("pin %s has no drawn metal under its pin shape on %s, but the netlist connects it" % (
                        name, " ".join(bare[name])))
            print("lef-gds: %d pins have no drawn metal under their pin shapes, %d of them unconnected in the netlist: %s" % (
                len(bare), len(unconnected & set(bare)), compact(sorted(bare))))

        for name, pin in sorted(macro["pins"].items()):
            if not pin:
                self.fail("pin %s has no shapes in the LEF" % name)
                continue
            placed = False
            for layer, point in by_name.get(name, []):
                if layer not in pin:
                    self.fail("pin %s is labelled on %s, but its LEF shapes are on %s" % (name, layer, " ".join(sorted(pin))))
                    continue
                if any(self.box(box, "pin %s" % name).contains(point) for box in pin[layer]):
                    placed = True
                else:
                    self.fail("the label of pin %s on %s lies at %s, outside its LEF shapes" % (
                        name, layer, point.to_dtype(self.layout.dbu)))
            if name not in by_name:
                self.fail("pin %s has no label in the GDS" % name)
            elif not placed:
                self.fail("pin %s has no label on its own shapes" % name)

        for layer in used:
            if layer in counts:
                print("lef-gds: %s: %d LEF pin rectangles, %d merged GDS pin shapes on %s, drawing %s, labels %s" % (
                    layer, counts[layer], shapes[layer], pairs_text(self.layers.pin[layer]),
                    pairs_text(self.layers.drawing[layer]), pairs_text(self.layers.label[layer])))
        print("lef-gds: %d LEF pins, %d GDS labels in the top cell" % (len(macro["pins"]), len(texts)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology, whose LEF/DEF map wrote the GDS")
    parser.add_argument("--netlist", required=True, help="the block's netlist, for the ports that it leaves unconnected")
    args = parser.parse_args()

    layers = read_technology(args.tech)
    macro = read_lef(args.lef, args.cell)
    if macro["foreign"][0] != args.cell or any(macro["foreign"][1]):
        stop("FOREIGN %s %s is not the cell %s at 0 0" % (macro["foreign"][0], macro["foreign"][1], args.cell))
    if not os.path.isfile(args.gds):
        stop("no GDS %s" % args.gds)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop("%s does not read: %s" % (args.gds, error))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        stop("the GDS top cells are %s, not %s alone" % (" ".join(tops) or "none", args.cell))
    print("lef-gds: %s against %s, layers from %s" % (args.lef, args.gds, layers.source))

    comparison = Comparison(layout, layers, args.netlist, args.cell)
    comparison.outline(macro)
    comparison.pins(macro)
    if comparison.problems:
        print("lef-gds: FAIL, %d problems" % len(comparison.problems))
        sys.exit(1)
    print("lef-gds: pass")


if __name__ == "__main__":
    main()
