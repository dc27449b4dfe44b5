#!/usr/bin/env python3
"""Cell area of the slice band and of the lower band over their free row area, on a floorplan or placed DEF."""
import argparse
import fnmatch
import sys

from check_placed import read_lef_macros
from seu_distance import outline, read_def

SLICE, LOWER = 1, 2


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="floorplan DEF (cells unplaced) or placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    where = parser.add_mutually_exclusive_group(required=True)
    where.add_argument("--band-share", type=float, help="the slice band's share of the core height, from the top")
    where.add_argument("--boundary", type=float, help="y of the boundary between the bands, um")
    parser.add_argument("--register-masters", default="",
                        help="patterns of registers and clock gates, for a floorplan")
    parser.add_argument("--limit", type=float, default=100.0, help="highest utilization of a band, percent")
    args = parser.parse_args()

    design = read_def(args.layout)
    macros = read_lef_macros(args.lef)
    units = design["units"]
    rows = design["rows"]
    if not rows:
        raise SystemExit("seu_bands: no rows in %s" % args.layout)

    # Core from the rows, boundary as the slices stage draws it
    row_ys = sorted({int(words[4]) for words in rows})
    height = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0
    if height <= 0:
        raise SystemExit("seu_bands: cannot tell the row height of %s" % args.layout)
    boxes = [(int(words[3]), int(words[4]), int(words[3]) + int(words[7]) * int(words[11]), int(words[4]) + height)
             for words in rows]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    if args.boundary is not None:
        boundary = int(round(args.boundary * units))
    else:
        boundary = core[1] + int((1.0 - args.band_share) * (core[3] - core[1]))
    if not core[1] < boundary < core[3]:
        raise SystemExit("seu_bands: boundary %.3f um outside the core %.3f to %.3f um"
                         % (boundary / units, core[1] / units, core[3] / units))
    bands = {SLICE: (boundary, core[3]), LOWER: (core[1], boundary)}

    # Free area: rows less hard placement blockages
    free = {band: 0.0 for band in bands}
    for band, (low, high) in bands.items():
        for x0, y0, x1, y1 in boxes:
            free[band] += (x1 - x0) * overlap(y0, y1, low, high)
        for kind, (x0, y0, x1, y1) in design["blockages"]:
            if kind == "hard":
                free[band] -= overlap(x0, x1, core[0], core[2]) * overlap(y0, y1, low, high)

    def share_of_box(box):
        x0, y0, x1, y1 = box
        return {band: overlap(y0, y1, low, high) * (x1 - x0) for band, (low, high) in bands.items()}

    # Cell area by band: placed cells by their outline, unplaced ones by their group's region. Unplaced
    # registers and clock gates in no region count for the lower band, as the slices stage counts
    # them, and the rest of the logic for the bands of the registers, gates and output pins it feeds.
    area = {band: 0.0 for band in bands}
    region_of = {}
    for group in design["groups"].values():
        for member in group["members"]:
            region_of[member] = group["region"]
    patterns = args.register_masters.split()
    direction = {}
    marks = {}
    pending = {}
    counted = {"placed": 0, "region": 0, "register": 0, "logic": 0, "unassigned": 0}
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None:
            raise SystemExit("seu_bands: no LEF macro %s" % component["master"])
        if macro["class"].startswith("CORE WELLTAP") or "SPACER" in macro["class"]:
            continue
        cell_area = macro["size"][0] * macro["size"][1] * units * units
        register = any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in patterns)
        direction[name] = {pin: data["direction"] for pin, data in macro["pins"].items()}
        if component["location"] is not None:
            x, y, width, cell_height = outline(component, macro)
            shares = share_of_box((x, y, x + width * units, y + cell_height * units))
            counted["placed"] += 1
        elif region_of.get(name) in design["regions"]:
            shares = {band: 0.0 for band in bands}
            for box in design["regions"][region_of[name]]:
                for band, value in share_of_box(box).items():
                    shares[band] += value
            counted["region"] += 1
        elif register:
            shares = {SLICE: 0.0, LOWER: 1.0}
            counted["register"] += 1
        else:
            pending[name] = cell_area
            continue
        total = sum(shares.values())
        if total == 0:
            raise SystemExit("seu_bands: %s lies outside both bands" % name)
        for band, value in shares.items():
            area[band] += cell_area * value / total
        if register:
            marks[name] = {band for band, value in shares.items() if value > 0}

    if pending:
        if not patterns:
            raise SystemExit("seu_bands: %d cells unplaced and in no region; give --register-masters" % len(pending))
        feeds = {}
        for net, data in design["nets"].items():
            sources = [inst for inst, pin in data["terminals"] if inst in pending
                       and direction[inst].get(pin) == "OUTPUT"]
            if not sources:
                continue
            targets = set()
            for inst, pin in data["terminals"]:
                if inst == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "OUTPUT" and port.get("location"):
                        targets.add(("PIN", SLICE if port["location"][1] >= boundary else LOWER))
                elif direction[inst].get(pin) == "INPUT":
                    targets.add(inst)
            for source in sources:
                feeds.setdefault(source, set()).update(targets)
        changed = True
        while changed:
            changed = False
            for name in pending:
                found = set()
                for target in feeds.get(name, ()):
                    found |= {target[1]} if isinstance(target, tuple) else marks.get(target, set())
                if found - marks.get(name, set()):
                    marks[name] = marks.get(name, set()) | found
                    changed = True
        for name, cell_area in pending.items():
            mark = marks.get(name)
            if mark:
                counted["logic"] += 1
            else:
                counted["unassigned"] += 1
                mark = {LOWER}
            for band in mark:
                area[band] += cell_area / len(mark)

    failures = []
    print("def %s, core %.2f x %.2f um, boundary at %.3f um (%s)"
          % (args.layout, (core[2] - core[0]) / units, (core[3] - core[1]) / units, boundary / units,
             "band share %.3f" % args.band_share if args.band_share is not None else "given"))
    print("cells: %d placed, %d by their region, %d registers in no region, %d by the registers they feed, "
          "%d feeding none (lower band)" % (counted["placed"], counted["region"], counted["register"],
                                             counted["logic"], counted["unassigned"]))
    for band, label in ((SLICE, "slice band"), (LOWER, "lower band")):
        if free[band] <= 0:
            failures.append("%s has no free row area" % label)
            continue
        utilization = 100.0 * area[band] / free[band]
        print("%s: %.0f um2 of cells in %.0f um2 of free rows, %.1f %%%s"
              % (label, area[band] / units / units, free[band] / units / units, utilization,
                 ", FAIL" if utilization > args.limit else ""))
        if utilization > args.limit:
            failures.append("%s at %.1f %%, over %g %%" % (label, utilization, args.limit))
    if failures:
        for item in failures:
            print("FAIL " + item)
        print("seu_bands: %d failures" % len(failures))
        return 1
    print("seu_bands: pass, both bands at %g %% or less" % args.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
