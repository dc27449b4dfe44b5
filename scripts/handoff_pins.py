#!/usr/bin/env python3
"""Pins of the hand-off's abstract against its netlist and Liberty views: names, directions, layers."""
import argparse
import gzip
import os
import re
import sys
from collections import Counter

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_lef(path, macro):
    text = open(path).read()
    match = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        sys.exit("pins: no macro %s in %s" % (macro, path))
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"\bUSE\s+(\w+)", pin)
        ports = "\n".join(re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M))
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", ports, re.M))
        shapes = len(re.findall(r"\b(?:RECT|POLYGON)\b", ports))
        pins[name] = (DIRECTIONS.get(direction.group(1)) if direction else None,
                      use.group(1) if use else "SIGNAL", layers, shapes)
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstructions.group(1))) if obstructions else set()
    return (size.groups() if size else None), pins, obstruction_layers


def routing_layers(path):
    text = open(path).read()
    return set(re.findall(r"^LAYER\s+(\S+)\s*$\s*TYPE\s+ROUTING\s*;", text, re.M))


def read_netlist(path, module):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        sys.exit("pins: no module %s in %s" % (module, path))
    ports = {}
    for statement in match.group(2).split(";"):
        found = re.match(r"\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", statement, re.S)
        if not found:
            continue
        for name in found.group(4).split(","):
            name = name.strip()
            if found.group(2) is None:
                ports[name] = found.group(1)
            else:
                high, low = int(found.group(2)), int(found.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = found.group(1)
    return ports


def read_liberty(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        sys.exit("pins: no cell %s in %s" % (cell, path))
    depth, index = 1, start.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    body = text[start.end():index]
    pins, supplies = {}, {}
    for kind, name, block in groups(body):
        if kind == "pin":
            direction = re.search(r"\bdirection\s*:\s*(\w+)", block)
            pins[name] = direction.group(1) if direction else None
        elif kind == "pg_pin":
            pg_type = re.search(r"\bpg_type\s*:\s*(\w+)", block)
            supplies[name] = pg_type.group(1) if pg_type else None
    return pins, supplies


def groups(body):
    """pin, bus and pg_pin groups with their bodies, the pins inside buses too."""
    for match in re.finditer(r'\b(pin|pg_pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
        depth, index = 1, match.end()
        while depth and index < len(body):
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        if match.group(1) != "bus":
            yield match.group(1), match.group(2).strip(), body[match.end():index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--pin-layers", nargs="+", required=True, help="the layers that signal pins may use")
    args = parser.parse_args()

    problems = []
    size, lef_pins, obstruction_layers = read_lef(args.lef, args.cell)
    layers = routing_layers(args.tech_lef)
    if not layers:
        sys.exit("pins: no routing layers in %s" % args.tech_lef)
    ports = read_netlist(args.netlist, args.cell)
    if size is None:
        problems.append("the LEF gives no SIZE")

    signals = {name: pin for name, pin in lef_pins.items() if pin[1] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    for name, (direction, use, pin_layers, shapes) in sorted(lef_pins.items()):
        if not pin_layers or not shapes:
            problems.append("LEF pin %s has no shape" % name)
        elif pin_layers - layers:
            problems.append("LEF pin %s is on %s, which is no routing layer" % (name, " ".join(sorted(pin_layers - layers))))

    for name, (direction, use, pin_layers, shapes) in sorted(signals.items()):
        if pin_layers - set(args.pin_layers):
            problems.append("LEF pin %s is on %s, not on the pin layers %s" % (
                name, " ".join(sorted(pin_layers)), " ".join(args.pin_layers)))

    # Netlist against the abstract
    for name in sorted(set(ports) - set(signals)):
        problems.append("netlist port %s has no LEF pin" % name)
    for name in sorted(set(signals) - set(ports)):
        problems.append("LEF pin %s is no netlist port" % name)
    for name in sorted(set(ports) & set(signals)):
        if ports[name] != signals[name][0]:
            problems.append("%s is %s in the netlist and %s in the LEF" % (name, ports[name], signals[name][0]))

    # Each Liberty view against the abstract
    for path in args.liberty:
        pins, pg_pins = read_liberty(path, args.cell)
        view = os.path.basename(path)
        for name in sorted(set(signals) - set(pins)):
            problems.append("LEF pin %s is not in %s" % (name, view))
        for name in sorted(set(pins) - set(signals)):
            problems.append("%s pin %s is not in the LEF" % (view, name))
        for name in sorted(set(pins) & set(signals)):
            if pins[name] != signals[name][0]:
                problems.append("%s is %s in %s and %s in the LEF" % (name, pins[name], view, signals[name][0]))
        expected = {name: {"POWER": "primary_power", "GROUND": "primary_ground"}[pin[1]] for name, pin in supplies.items()}
        if pg_pins != expected:
            problems.append("supply pins %s in %s, %s in the LEF" % (pg_pins, view, expected))

    by_layer = Counter(layer for pin in signals.values() for layer in pin[2])
    print("pins: macro %s, size %s x %s um" % ((args.cell,) + (tuple(size) if size else ("?", "?"))))
    print("pins: %d signal pins (%s), %d netlist ports, %d Liberty views" % (
        len(signals), ", ".join("%d on %s" % (count, layer) for layer, count in sorted(by_layer.items())),
        len(ports), len(args.liberty)))
    print("pins: supply pins %s" % ", ".join("%s %s on %s, %d shapes" % (name, pin[1], " ".join(sorted(pin[2])), pin[3])
                                            for name, pin in sorted(supplies.items())))
    print("pins: obstructions on %s" % (" ".join(sorted(obstruction_layers & layers)) or "no routing layer"))
    if not supplies:
        problems.append("the LEF has no supply pins")
    if not obstruction_layers & layers:
        problems.append("the LEF has no routing obstructions")
    for problem in problems[:20]:
        print("pins: FAIL %s" % problem)
    if len(problems) > 20:
        print("pins: FAIL and %d more" % (len(problems) - 20))
    print("pins: %s" % ("FAIL" if problems else "pass"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
