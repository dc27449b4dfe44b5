#!/usr/bin/env python3
"""List the DRC windows that each sign-off draw checked, and their union over the die."""
import argparse
import glob
import json
import math
import os
import re
import statistics
import sys

import klayout.db as db

# The deck cuts the die into windows of this nominal size
WINDOW_UM = 10.0
# A clip's centre must lie this close to a window centre, as a share of the pitch
SNAP_LIMIT = 0.25


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        raise SystemExit("drc_windows: no UNITS or DIEAREA in %s" % def_path)
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def net_windows(def_path, names, pitch_x, pitch_y):
    """Windows that the named nets' routing crosses, each segment's box taken whole."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("drc_windows: no NETS in %s" % def_path)
    cells = set()
    wired = set()
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        if entry.group(1) not in names:
            continue
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry.group(2))[1:]:
            previous = None
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                x = previous[0] if point.group(1) == "*" else int(point.group(1))
                y = previous[1] if point.group(2) == "*" else int(point.group(2))
                start = previous if previous is not None else (x, y)
                for column in range(int(min(start[0], x) / units // pitch_x), int(max(start[0], x) / units // pitch_x) + 1):
                    for row in range(int(min(start[1], y) / units // pitch_y), int(max(start[1], y) / units // pitch_y) + 1):
                        cells.add((column, row))
                wired.add(entry.group(1))
                previous = (x, y)
    missing = sorted(set(names) - wired)
    if missing:
        raise SystemExit("drc_windows: no wiring in %s for %s" % (def_path, " ".join(missing)))
    return cells


def draw_summary(run, start):
    """The drawn and total window counts and the layout that the run read."""
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise SystemExit("drc_windows: no report.json in %s" % run)
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise SystemExit("drc_windows: %s has no drc check" % run)
    counts = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counts = int(match.group(1)), int(match.group(2))
    if counts is None:
        raise SystemExit("drc_windows: %s does not say how many windows the deck ran on" % run)
    # A run with a frozen check (an ECO's) also reads the frozen start, which the deck does not
    layout = {name: digest for name, digest in report.get("inputs", {}).items()
              if name.endswith((".def", ".gds")) and os.path.basename(name) != "start.def" and name != start}
    if not layout:
        raise SystemExit("drc_windows: %s names no layout among its inputs" % run)
    return drc["status"], drc.get("figures", {}).get("drc_violations", {}).get("value"), counts, layout


def clip_window(path, pitch_x, pitch_y):
    """Grid cell of one window clip, from the median centre of its shapes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        for shape in top.begin_shapes_rec(index).each():
            box = shape.shape().bbox().transformed(shape.trans())
            xs.append((box.left + box.right) / 2 * layout.dbu)
            ys.append((box.bottom + box.top) / 2 * layout.dbu)
    if not xs:
        raise SystemExit("drc_windows: %s holds no shapes" % path)
    column = statistics.median(xs) / pitch_x - 0.5
    row = statistics.median(ys) / pitch_y - 0.5
    off = max(abs(column - round(column)), abs(row - round(row)))
    if off > SNAP_LIMIT:
        raise SystemExit("drc_windows: %s lies %.2f of a pitch off the window grid" % (path, off))
    return int(round(column)), int(round(row))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the die size")
    parser.add_argument("--start", default="", help="the frozen start DEF of an ECO, which the deck does not read")
    parser.add_argument("--nets", help="net list, the name last on each line: only the windows that their wiring "
                                       "crosses must be checked")
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with its drc folder")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x = width / columns
    pitch_y = height / rows
    print("die %.2f x %.2f um, %d x %d windows of %.3f x %.3f um" % (width, height, columns, rows, pitch_x, pitch_y))

    union = set()
    layouts = None
    failures = []
    for item in args.runs:
        label, _, run = item.partition("=")
        if not run:
            raise SystemExit("drc_windows: give LABEL=FOLDER, not %s" % item)
        status, markers, (drawn, total), layout = draw_summary(run, args.start)
        if total != columns * rows:
            raise SystemExit("drc_windows: %s counts %d windows, the grid %d" % (run, total, columns * rows))
        if layouts is None:
            layouts = layout
        elif layout != layouts:
            failures.append("%s read another layout than the first run" % label)
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        windows = {clip_window(path, pitch_x, pitch_y) for path in clips}
        if len(clips) != drawn or len(windows) != drawn:
            raise SystemExit("drc_windows: %s ran on %d windows, but %d clips name %d windows"
                             % (run, drawn, len(clips), len(windows)))
        new = windows - union
        union |= windows
        if status != "pass" or markers != 0:
            failures.append("%s: drc %s with %s markers" % (label, status, markers))
        print("%s: drc %s, %s markers, %d windows, %d new, union %d of %d: %s"
              % (label, status, markers, drawn, len(new), len(union), total,
                 " ".join("%d,%d" % cell for cell in sorted(windows))))

    missing = sorted((column, row) for column in range(columns) for row in range(rows))
    if args.nets:
        with open(args.nets) as handle:
            names = {line.split()[-1] for line in handle if line.strip() and not line.startswith("#")}
        if not names:
            raise SystemExit("drc_windows: %s lists no net" % args.nets)
        crossed = net_windows(args.def_path, names, pitch_x, pitch_y)
        print("windows that the %d listed nets cross: %s" % (len(names), " ".join("%d,%d" % cell for cell in sorted(crossed))))
        print("of those, checked: %s" % " ".join("%d,%d" % cell for cell in sorted(crossed & union)))
        unchecked = [cell for cell in missing if cell not in union and cell not in crossed]
        print("other windows never checked: %s" % (" ".join("%d,%d" % cell for cell in unchecked) if unchecked else "none"))
        missing = sorted(crossed - union)
    else:
        missing = [cell for cell in missing if cell not in union]
    for name, digest in sorted(layouts.items()):
        print("layout %s %s" % (name, digest[:16]))
    print("windows as column,row from the lower left; %snever checked: %s"
          % ("crossed and " if args.nets else "", " ".join("%d,%d" % cell for cell in missing) if missing else "none"))
    for item in failures:
        print("FAIL " + item)
    if missing:
        print("drc_windows: %d %swindows never checked" % (len(missing), "crossed " if args.nets else "of %d " % (columns * rows)))
        return 1
    if failures:
        return 1
    print("drc_windows: every %swindow checked, no markers" % ("crossed " if args.nets else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
