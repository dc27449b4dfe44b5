#!/usr/bin/env python3
"""Hand-off abstract with the block's signal-routing layers reserved whole: each routing layer up to
the top signal layer gets one obstruction over the macro in place of the traced metal, so that a
metal-only change leaves the abstract as it was. Pins and every other line stay as written."""
import argparse
import re
import sys


def routing_layers(tech_lef, top):
    """Routing layers of the technology LEF from the first up to top, in order."""
    with open(tech_lef) as handle:
        text = handle.read()
    names = []
    for match in re.finditer(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
        if kind and kind.group(1) == "ROUTING":
            names.append(match.group(1))
    if top not in names:
        sys.exit("lef_reserve: %s is no routing layer of %s" % (top, tech_lef))
    return names[:names.index(top) + 1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract as the layout tool wrote it")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True, help="the top signal-routing layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reserved = routing_layers(args.tech_lef, args.top)
    with open(args.lef) as handle:
        lines = handle.readlines()
    size = next((re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"^\s*SIZE\s", line)), None)
    origin = next((re.match(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", line) for line in lines
                   if re.match(r"^\s*ORIGIN\s", line)), None)
    if not size:
        sys.exit("lef_reserve: no SIZE in %s" % args.lef)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        sys.exit("lef_reserve: the macro's ORIGIN is not 0 0 in %s" % args.lef)
    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit("lef_reserve: %d OBS sections in %s, not one" % (len(starts), args.lef))
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        sys.exit("lef_reserve: the OBS section of %s does not end" % args.lef)

    # Layer blocks of the section, in order, each with its RECT lines
    blocks = []
    for index in range(start + 1, end):
        line = lines[index]
        layer = re.match(r"^(\s*)LAYER (\S+) ;\s*$", line)
        if layer:
            blocks.append([layer.group(2), line, []])
        elif re.match(r"^\s*RECT\s", line) and blocks:
            blocks[-1][2].append(line)
        else:
            sys.exit("lef_reserve: unparsed line %d in the OBS section of %s: %s" % (index + 1, args.lef, line.rstrip()))

    indent = re.match(r"^(\s*)", blocks[0][1]).group(1) if blocks else "    "
    rect_indent = re.match(r"^(\s*)", blocks[0][2][0]).group(1) if blocks and blocks[0][2] else indent + " "
    whole = "%sRECT  0 0 %s %s ;\n" % (rect_indent, size.group(1), size.group(2))
    section = []
    present = {name for name, _, _ in blocks}
    for name, header, rects in blocks:
        if name in reserved:
            continue
        section.append(header)
        section.extend(rects)
    # Reserved layers first in the routing order, then the layers kept as traced
    kept = section
    section = []
    for name in reserved:
        section.append("%sLAYER %s ;\n" % (indent, name))
        section.append(whole)
    section.extend(kept)

    with open(args.out, "w") as handle:
        handle.writelines(lines[:start + 1] + section + lines[end:])
    print("lef_reserve: %s reserved whole (%d of them traced before), %d layers kept as traced, %s"
          % (" ".join(reserved), len(present & set(reserved)), len(present - set(reserved)), args.out))


if __name__ == "__main__":
    main()
