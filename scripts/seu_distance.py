#!/usr/bin/env python3
"""Measure how far apart the copies of every protected bit stand, and the wire that the voters' inputs take."""
import argparse
import re
import statistics
import sys

from check_placed import read_lef_macros
from seu_copies import (COPIES, VOTER_CELL, compile_families, expected_keys, find_copies, key_text, plain_name,
                        voter_kind)

BINS = (20, 40, 80, 160, 320)
MEASURED_VOTERS = ("read", "scrub")
POINT = re.compile(r"(VIRTUAL )?\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def wire_length(text):
    """Length of the routed wires of one net statement, in DEF units, and whether it has any."""
    length = 0
    routed = False
    for part in text.split(" + ")[1:]:
        words = part.split(None, 1)
        if not words or words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        routed = True
        for element in re.split(r"\bNEW\b", part[len(words[0]):]):
            element = re.sub(r"RECT \( [^)]* \)", " ", element)
            previous = None
            for virtual, x, y in POINT.findall(element):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None and not virtual:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
    return length, routed


def read_def(path, need_nets=True):
    """Outline, rows, components, pins, regions, groups, blockages and nets (terminals and wire) of a DEF."""
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "regions": {}, "groups": {},
              "blockages": [], "nets": {}, "routed": False}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(number) for number in re.findall(r"-?\d+", stripped)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"):
                    section = words[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                if statement:
                    raise SystemExit("def: unparsed text at the end of %s in %s: %s"
                                     % (section, path, " ".join(statement)[:80]))
                section = None
                continue
            if section == "SPECIALNETS" or (section == "NETS" and not need_nets):
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "BLOCKAGES":
                if "- PLACEMENT" in text:
                    kind = "partial" if "+ PARTIAL" in text else "soft" if "+ SOFT" in text else "hard"
                    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        design["blockages"].append((kind, tuple(int(value) for value in box)))
                continue
            if not text.startswith("- "):
                raise SystemExit("def: unparsed statement in %s of %s: %s" % (section, path, text[:80]))
            words = text.split()
            name = plain_name(words[1])
            if section == "COMPONENTS":
                location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                design["components"][name] = {
                    "master": words[2],
                    "location": (int(location.group(2)), int(location.group(3))) if location else None,
                    "orientation": location.group(4) if location else None,
                    "status": location.group(1) if location else "UNPLACED",
                }
            elif section == "PINS":
                location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                design["pins"][name] = {
                    "location": (int(location.group(2)), int(location.group(3))) if location else None,
                    "direction": direction.group(1) if direction else "",
                    "special": "+ SPECIAL" in text,
                }
            elif section == "REGIONS":
                boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                design["regions"][name] = [tuple(int(value) for value in box) for box in boxes]
            elif section == "GROUPS":
                region = re.search(r"\+ REGION (\S+)", text)
                members = text.split(" + ")[0].split()[2:]
                design["groups"][name] = {"region": plain_name(region.group(1)) if region else None,
                                          "members": [plain_name(member) for member in members]}
            elif section == "NETS":
                terminals = [(plain_name(inst), pin) for inst, pin in
                             re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
                length, routed = wire_length(text)
                design["routed"] |= routed
                design["nets"][name] = {"terminals": terminals, "wire": length}
    if section is not None or statement:
        raise SystemExit("def: %s ends inside section %s" % (path, section))
    if design["units"] is None or not design["components"]:
        raise SystemExit("def: no units or no components in %s" % path)
    return design


def outline(component, macro):
    """Lower left corner, width and height of a placed component, in DEF units."""
    x, y = component["location"]
    width, height = macro["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def centres(design, macros):
    units = design["units"]
    result = {}
    for name, component in design["components"].items():
        if component["location"] is None:
            continue
        macro = macros.get(component["master"])
        if macro is None:
            raise SystemExit("def: no LEF macro %s" % component["master"])
        x, y, width, height = outline(component, macro)
        result[name] = ((x + width * units / 2.0), (y + height * units / 2.0))
    return result


def half_perimeter(design, net, points):
    """Half perimeter of the box around a net's cell centres and pins, in DEF units."""
    xs, ys = [], []
    for inst, pin in design["nets"][net]["terminals"]:
        if inst == "PIN":
            location = design["pins"].get(pin, {}).get("location")
        else:
            location = points.get(inst)
        if location is not None:
            xs.append(location[0])
            ys.append(location[1])
    return (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-distance", type=float, default=20.0, help="um between the centres of two copies")
    args = parser.parse_args()

    design = read_def(args.layout)
    macros = read_lef_macros(args.lef)
    units = design["units"]
    points = centres(design, macros)
    families = compile_families()
    found, stray = find_copies(design["components"], families)
    failures = ["%s: %s is outside the entries, bits or copies" % item for item in stray]

    # Smallest distance between two copies of each bit
    print("def %s, %d components, %s" % (args.layout, len(design["components"]),
                                         "routed wires" if design["routed"] else "no routed wires, half perimeters"))
    everything = []
    for family in families:
        smallest = []
        for key in expected_keys(family):
            label = key_text(family, key)
            places = []
            for copy in range(COPIES):
                names = found[family["name"]].get(key, {}).get(copy, [])
                if len(names) != 1:
                    failures.append("%s: copy %d in %d components" % (label, copy, len(names)))
                elif names[0] not in points:
                    failures.append("%s: copy %d (%s) is not placed" % (label, copy, names[0]))
                else:
                    places.append((copy, points[names[0]]))
            if len(places) < 2:
                continue
            distance, pair = min((((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2) ** 0.5 / units, (ca, cb))
                                 for index, (ca, a) in enumerate(places) for cb, b in places[index + 1:])
            smallest.append((distance, label, pair))
            if distance < args.min_distance:
                failures.append("%s: copies %d and %d %.2f um apart" % (label, pair[0], pair[1], distance))
        everything.extend(smallest)
        if not smallest:
            print("%s: no bit with two copies placed, FAIL" % family["name"])
            continue
        low = min(smallest)
        under = sum(1 for distance, _, _ in smallest if distance < args.min_distance)
        print("%s: %d bits, smallest %.2f um (%s, copies %d and %d), median %.2f um, %d under %g um%s"
              % (family["name"], len(smallest), low[0], low[1], low[2][0], low[2][1],
                 statistics.median(distance for distance, _, _ in smallest), under, args.min_distance,
                 ", FAIL" if under else ""))
    edges = (0,) + BINS + (None,)
    counts = []
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for distance, _, _ in everything if distance >= low and (high is None or distance < high))
        counts.append("%s %d" % ("%d-%d um" % (low, high) if high else "%d um and over" % low, count))
    print("smallest distance of each bit: %s" % ", ".join(counts))

    # Wire of the voters' input nets
    direction = {}
    for name, component in design["components"].items():
        direction[name] = {pin: data["direction"] for pin, data in macros[component["master"]]["pins"].items()}
    voter_of = {}
    for name in design["components"]:
        match = VOTER_CELL.match(name)
        if match:
            voter_of[name] = match.group("voter")
    total = 0
    inputs = {kind: set() for kind in MEASURED_VOTERS}
    voters = {kind: set() for kind in MEASURED_VOTERS}
    lengths = {}
    for net, data in design["nets"].items():
        if design["routed"]:
            lengths[net] = data["wire"]
        else:
            lengths[net] = half_perimeter(design, net, points)
        total += lengths[net]
        drivers = [inst for inst, pin in data["terminals"]
                   if (inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT")
                   or (inst != "PIN" and direction.get(inst, {}).get(pin) == "OUTPUT")]
        for inst, pin in data["terminals"]:
            voter = voter_of.get(inst)
            if voter is None or direction[inst].get(pin) != "INPUT" or any(voter_of.get(d) == voter for d in drivers):
                continue
            kind = voter_kind(voter)
            if kind in inputs:
                inputs[kind].add(net)
                voters[kind].add(voter)
    if total == 0:
        failures.append("no wire length in %s" % args.layout)
    for kind in MEASURED_VOTERS:
        length = sum(lengths[net] for net in inputs[kind])
        if not inputs[kind]:
            failures.append("no %s voters with input nets in %s" % (kind, args.layout))
        print("%s voters: %d voters, %d input nets, %.0f um of wire, %.2f %% of the design's %.0f um"
              % (kind, len(voters[kind]), len(inputs[kind]), length / units, 100.0 * length / total if total else 0,
                 total / units))

    if failures:
        for item in failures[:100]:
            print("FAIL " + item)
        if len(failures) > 100:
            print("FAIL ... %d more" % (len(failures) - 100))
        print("seu_distance: %d failures" % len(failures))
        return 1
    print("seu_distance: pass, %d bits, every pair of copies %g um apart or more"
          % (len(everything), args.min_distance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
