#!/usr/bin/env python3
"""Count the g_col registers of a layout inside and outside their slice regions."""
import argparse
import fnmatch
import re
import sys

from check_placed import read_lef_macros

COLUMN_NAME = re.compile(r"^(.*?)g_col\[(\d+)\]")


def read_layout(path):
    """Components, regions, groups and the number of tower_data pins of a DEF."""
    layout = {"components": {}, "regions": {}, "groups": {}, "towers": 0, "units": 1000}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "PINS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        parts = text.split()
        name = parts[1].replace("\\", "")
        if section == "COMPONENTS":
            location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            layout["components"][name] = {
                "master": parts[2],
                "location": (int(location.group(2)), int(location.group(3))) if location else None,
                "orientation": location.group(4) if location else None,
            }
        elif section == "REGIONS":
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            layout["regions"][name] = [tuple(int(value) for value in box) for box in boxes]
        elif section == "GROUPS":
            region = re.search(r"\+ REGION (\S+)", text)
            members = text.split(" + ")[0].split()[2:]
            layout["groups"][name] = {"region": region.group(1) if region else None,
                                      "members": {member.replace("\\", "") for member in members}}
        elif section == "PINS":
            if re.match(r"tower_data\[\d+\]$", name):
                layout["towers"] += 1
    if statement:
        raise SystemExit("slice_report: unparsed DEF text in %s: %s" % (path, statement[0][:80]))
    return layout


def column_of_registers(layout, patterns, offsets, num_eta):
    """Extended column of each g_col register, by the flow's naming rule."""
    members = {}
    for name, component in layout["components"].items():
        if not any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in patterns):
            continue
        match = COLUMN_NAME.match(name)
        if match:
            members.setdefault(match.group(1), []).append((int(match.group(2)), name))
    columns = {}
    for prefix, entries in sorted(members.items()):
        indices = sorted({index for index, _ in entries})
        if prefix in offsets:
            offset = offsets[prefix]
        elif indices[-1] < num_eta and len(indices) == num_eta:
            # core-only modules count from the first core column
            offset = 2
        else:
            offset = 0
        print("prefix %sg_col: %d registers, indices %d to %d, offset %d"
              % (prefix, len(entries), indices[0], indices[-1], offset))
        for index, name in entries:
            columns.setdefault(index + offset, []).append(name)
    return columns


def outline(component, macro):
    x, y = component["location"]
    width, height = macro["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register-masters", required=True, help="patterns of register masters")
    parser.add_argument("--column-offsets", default="", help="PREFIX:OFFSET pairs, as the flow takes them")
    args = parser.parse_args()

    layout = read_layout(args.layout)
    macros = read_lef_macros(args.lef)
    units = layout["units"]
    num_eta = layout["towers"] // 10
    if num_eta == 0 or layout["towers"] % 10:
        raise SystemExit("slice_report: %d tower_data pins in %s" % (layout["towers"], args.layout))
    offsets = {}
    for pair in args.column_offsets.split():
        prefix, offset = pair.rsplit(":", 1)
        offsets[prefix] = int(offset)
    columns = column_of_registers(layout, args.register_masters.split(), offsets, num_eta)
    if not columns:
        raise SystemExit("slice_report: no g_col registers in %s" % args.layout)

    failures = []
    grouped = {}
    for group in layout["groups"].values():
        for member in group["members"]:
            grouped[member] = group["region"]
    for column in range(num_eta + 4):
        names = columns.get(column, [])
        if not names:
            print("column %d: 0 registers, 0 inside, 0 outside" % column)
            continue
        region_name = "slice_%d" % column
        boxes = layout["regions"].get(region_name)
        if not boxes:
            failures.append("column %d: no region %s" % (column, region_name))
            print("column %d: %d registers, no region %s, FAIL" % (column, len(names), region_name))
            continue
        inside = 0
        outside = []
        ungrouped = 0
        for name in names:
            component = layout["components"][name]
            if component["location"] is None:
                outside.append((name, "unplaced"))
                continue
            x, y, width, height = outline(component, macros[component["master"]])
            if any(x0 <= x and x + width <= x1 and y0 <= y and y + height <= y1 for x0, y0, x1, y1 in boxes):
                inside += 1
            else:
                outside.append((name, "at (%.3f, %.3f) um" % (x / units, y / units)))
            if grouped.get(name) != region_name:
                ungrouped += 1
        x0, y0, x1, y1 = boxes[0]
        print("column %d: %d registers, %d inside, %d outside, %d not in group %s, region %.3f %.3f %.3f %.3f um%s"
              % (column, len(names), inside, len(outside), ungrouped, region_name, x0 / units, y0 / units,
                 x1 / units, y1 / units, ", FAIL" if outside or ungrouped else ""))
        for name, where in outside:
            failures.append("column %d: %s outside %s, %s" % (column, name, region_name, where))
        if ungrouped:
            failures.append("column %d: %d registers not in group %s" % (column, ungrouped, region_name))
    stray = sorted(set(columns) - set(range(num_eta + 4)))
    if stray:
        failures.append("registers named for columns %s, beyond the %d columns" % (stray, num_eta + 4))

    if failures:
        for item in failures:
            print("FAIL " + item)
        print("slice_report: %d failures" % len(failures))
        return 1
    print("slice_report: pass, %d registers in %d columns" % (sum(len(names) for names in columns.values()),
                                                           len(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
