#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""
import argparse
import math
import re
import sys

# Targets of the specification, per kit
TARGETS = {
    "EG_KIT_ASAP7": {"layers": ("M1", "M7")},
    "EG_KIT_IHP": {"layers": ("Metal1", "Metal5")},
}
UTILIZATION = 58.0
UTILIZATION_BAND = 3.0
ASPECT = 2.0
ASPECT_BAND = 0.02
HALO_FLOOR = 0.5
MAX_FLOPS = 600

APB_PORTS = ("psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "pclk", "presetn")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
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
        if section == "COMPONENTS":
            parts = text.split()
            location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            design["components"][parts[1]] = {
                "master": parts[2],
                "location": (int(location.group(2)), int(location.group(3))) if location else None,
                "status": location.group(1) if location else None,
            }
        elif section == "PINS":
            parts = text.split()
            direction = re.search(r"\+ DIRECTION (\w+)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][parts[1]] = {
                "net": re.search(r"\+ NET (\S+)", text).group(1),
                "direction": direction.group(1) if direction else "",
                "layer": layer.group(1) if layer else None,
                "location": (int(location.group(2)), int(location.group(3))) if location else None,
                "special": "+ SPECIAL" in text,
            }
        elif section == "NETS":
            name = text.split()[1]
            terminals = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            design["nets"][name] = terminals
    if statement:
        raise SystemExit("check_placed: unparsed DEF text in %s: %s" % (path, statement[0][:80]))
    return design


def bit_index(name):
    match = re.search(r"\\?\[(\d+)\\?\]$", name)
    return int(match.group(1)) if match else None


def base_name(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def utilization(design, macros):
    rows = design["rows"]
    if not rows:
        raise SystemExit("check_placed: no rows in the DEF")
    row_width = sum(int(words[7]) * int(words[11]) for words in rows)
    first_y = min(int(words[4]) for words in rows)
    last_y = max(int(words[4]) for words in rows)
    row_ys = sorted({int(words[4]) for words in rows})
    height = row_ys[1] - row_ys[0] if len(row_ys) > 1 else 0
    units = design["units"]
    core_area = row_width * height / units / units
    cell_area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise SystemExit("check_placed: no LEF macro %s" % component["master"])
        if macro["class"].startswith("CORE WELLTAP") or "SPACER" in macro["class"]:
            continue
        cell_area += macro["size"][0] * macro["size"][1]
    x0 = min(int(words[3]) for words in rows)
    x1 = max(int(words[3]) + int(words[7]) * int(words[11]) for words in rows)
    return 100.0 * cell_area / core_area, (x0, first_y, x1, last_y + height)


def check_outline(design, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    failures.check(width > height, "outline: the wide side is not horizontal (%d x %d)" % (width, height))
    failures.check(abs(ratio - ASPECT) <= ASPECT_BAND, "outline: aspect %.3f, not %.1f:1" % (ratio, ASPECT))
    return ratio


def edge_of(design, pin):
    x0, y0, x1, y1 = design["die"]
    x, y = pin["location"]
    distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
    return min(distances, key=distances.get)


def check_pins(design, core, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal_pins.items():
        if not failures.check(pin["location"] is not None, "pins: %s is not placed" % name):
            continue
        base = base_name(name).replace("\\", "")
        edge = edge_of(design, pin)
        x, y = pin["location"]
        if base.startswith("tower_"):
            failures.check(edge == "top", "pins: %s on the %s edge, not the top" % (name, edge))
        elif base.startswith("halo_lo"):
            failures.check(edge == "left", "pins: %s on the %s edge, not the left" % (name, edge))
            failures.check(y >= y0 + HALO_FLOOR * height, "pins: %s below the upper half of its edge" % name)
        elif base.startswith("halo_hi"):
            failures.check(edge == "right", "pins: %s on the %s edge, not the right" % (name, edge))
            failures.check(y >= y0 + HALO_FLOOR * height, "pins: %s below the upper half of its edge" % name)
        elif base.startswith("cand_") or base == "clk":
            failures.check(edge == "bottom", "pins: %s on the %s edge, not the bottom" % (name, edge))
            failures.check(x0 + 0.25 * width <= x <= x0 + 0.75 * width, "pins: %s outside the bottom centre" % name)
        elif base in APB_PORTS:
            failures.check(edge == "bottom", "pins: %s on the %s edge, not the bottom" % (name, edge))
            failures.check(x >= x0 + 0.6 * width, "pins: %s not at the bottom right" % name)
        elif base.startswith("scan_") or base == "rst_n":
            failures.check(edge == "bottom", "pins: %s on the %s edge, not the bottom" % (name, edge))
            failures.check(x <= x0 + 0.3 * width, "pins: %s not at the bottom left" % name)
        else:
            failures.check(False, "pins: no rule for port %s" % name)

    # clk between the two halves of the candidate pins
    cand_x = [pin["location"][0] for name, pin in signal_pins.items() if name.startswith("cand_") and pin["location"]]
    clk = signal_pins.get("clk")
    if failures.check(cand_x and clk and clk["location"], "pins: no candidate or clk pins"):
        failures.check(min(cand_x) < clk["location"][0] < max(cand_x), "pins: clk is not between the candidate pins")

    # Tower pins in eta order, each core tower over its slice column
    towers = sorted((bit_index(name), pin["location"][0]) for name, pin in signal_pins.items()
                    if base_name(name) == "tower_data" and pin["location"])
    num_eta = len(towers) // 10
    failures.check(num_eta > 0 and len(towers) == 10 * num_eta, "pins: %d tower_data bits" % len(towers))
    for (bit_a, x_a), (bit_b, x_b) in zip(towers, towers[1:]):
        failures.check(x_b > x_a, "pins: tower_data[%d] is not right of tower_data[%d]" % (bit_b, bit_a))
    if num_eta:
        pitch = (core[2] - core[0]) / (num_eta + 4)
        for bit, x in towers:
            column = bit // 10 + 2
            left = core[0] + column * pitch
            failures.check(left <= x <= left + pitch,
                           "pins: tower_data[%d] at x %d is not over slice column %d" % (bit, x, column))
    return num_eta


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                if inst == "PIN":
                    direction = design["pins"][pin]["direction"]
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.macros[self.design["components"][inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, {}).get("direction", "")

    def signal_inputs(self, inst):
        return [pin for pin, data in self.master(inst)["pins"].items()
                if data["direction"] == "INPUT" and data["use"] == "SIGNAL" and (inst, pin) in self.pin_net]

    def is_buffer(self, inst):
        master = self.design["components"][inst]["master"].lower()
        return bool(re.search(r"(^|_)(buf|inv|hb|dlygate)", master)) and len(self.signal_inputs(inst)) == 1

    def clock_port(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            driver, driver_pin = self.driver[net]
            if driver == "PIN":
                return driver_pin
            if (driver, "CLK") in self.pin_net:
                net = self.pin_net[(driver, "CLK")]
                continue
            inputs = self.signal_inputs(driver)
            if len(inputs) != 1:
                return None
            net = self.pin_net[(driver, inputs[0])]
        return None

    def next_in_chain(self, net, scan_in_pin, twins):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == scan_in_pin and self.design["components"][inst]["master"] in twins:
                    found.append((inst, pin))
                elif self.is_buffer(inst):
                    for out_pin, data in self.master(inst)["pins"].items():
                        if data["direction"] == "OUTPUT" and (inst, out_pin) in self.pin_net:
                            pending.append(self.pin_net[(inst, out_pin)])
        return found


def check_chains(design, macros, settings, failures):
    twins = {pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()}
    sync_pattern = re.compile(r"(^|\.)stage[01]($|\$|\[)")
    scan_in_pin = settings["SCAN_IN_PIN"]
    scan_out_pin = settings["SCAN_OUT_PIN"]
    netlist = Netlist(design, macros)
    scan_flops = {name for name, component in design["components"].items() if component["master"] in twins}
    ports = sorted(bit_index(name) for name in design["pins"] if base_name(name) == "scan_in")
    failures.check(len(ports) > 0, "chains: no scan_in ports")
    on_chain = set()
    summary = []
    for index in ports:
        start = design["pins"]["scan_in[%d]" % index]["net"]
        net = start
        flops = []
        ended = False
        for _ in range(len(scan_flops) + 1):
            found = netlist.next_in_chain(net, scan_in_pin, twins)
            flops_found = [item for item in found if item[0] != "PIN"]
            outputs = [item[1] for item in found if item[0] == "PIN" and base_name(item[1]) == "scan_out"]
            if outputs:
                failures.check(outputs == ["scan_out[%d]" % index] and not flops_found,
                               "chains: chain %d ends on %s" % (index, outputs))
                ended = True
                break
            if not failures.check(len(flops_found) == 1, "chains: chain %d branches or stops after %d flops (%d next)"
                                  % (index, len(flops), len(flops_found))):
                break
            inst = flops_found[0][0]
            if not failures.check(inst not in on_chain, "chains: %s is on a chain twice" % inst):
                break
            flops.append(inst)
            on_chain.add(inst)
            net = netlist.pin_net.get((inst, scan_out_pin))
            if not failures.check(net is not None, "chains: %s drives nothing" % inst):
                break
        failures.check(ended, "chains: chain %d does not reach scan_out[%d]" % (index, index))
        clocks = {netlist.clock_port(inst, "CLK") for inst in flops}
        failures.check(len(clocks) == 1 and None not in clocks,
                       "chains: chain %d has clocks %s" % (index, sorted(str(c) for c in clocks)))
        failures.check(0 < len(flops) <= MAX_FLOPS, "chains: chain %d holds %d flops" % (index, len(flops)))
        for inst in flops:
            failures.check(not sync_pattern.search(inst.replace("\\", "")),
                           "chains: synchronizer stage %s is on chain %d" % (inst, index))
        summary.append((index, sorted(str(c) for c in clocks), len(flops)))
    missing = scan_flops - on_chain
    failures.check(not missing, "chains: %d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[:3]))

    # Enough chains on every clock
    per_clock = {}
    for inst in scan_flops:
        per_clock.setdefault(netlist.clock_port(inst, "CLK"), []).append(inst)
    for clock, flops in per_clock.items():
        chains = sum(1 for _, clocks, _ in summary if clocks == [str(clock)])
        failures.check(chains >= math.ceil(len(flops) / MAX_FLOPS),
                       "chains: %d chains for %d flops on %s" % (chains, len(flops), clock))
    return summary


def check_spares(design, macros, settings, reference, used, failures):
    """The spare-cell groups: each cell there by name and master, fixed, in its place, inputs tied."""
    for name in ("SPARE_CELLS", "SPARE_COLUMNS", "SPARE_ROWS", "SPARE_TIE_LOW", "SPARE_TIE_HIGH",
                 "SPARE_TIE_FANOUT", "SCAN_IN_PIN", "SCAN_ENABLE_PIN", "SCAN_FLOP_MAP"):
        if name not in settings or "$(" in settings[name]:
            raise SystemExit("check_placed: %s missing from the settings, or not a plain value" % name)
    contents = [entry.split(":") for entry in settings["SPARE_CELLS"].split()]
    tie_low = settings["SPARE_TIE_LOW"].split(":")[0]
    tie_high = settings["SPARE_TIE_HIGH"].split(":")[0]
    fanout = int(settings["SPARE_TIE_FANOUT"])
    twins = {pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()}
    free_pins = {"CLK", settings["SCAN_IN_PIN"], settings["SCAN_ENABLE_PIN"]}
    tie_high_pin = settings.get("TIE_HIGH_PIN", "")
    netlist = Netlist(design, macros)
    components = design["components"]
    spares = {name for name in components if name.startswith("spare_")}
    unknown = set(used) - spares
    failures.check(not unknown, "spares: the used list names %d cells that are not spares, such as %s"
                   % (len(unknown), sorted(unknown)[:3]))
    expected = set()
    counts = {"cells": 0, "ties": 0, "flops": 0, "used": 0}
    for column in range(int(settings["SPARE_COLUMNS"])):
        for row in range(int(settings["SPARE_ROWS"])):
            prefix = "spare_%d_%d_" % (column, row)
            ties = {name for name in spares if name.startswith(prefix + "tielo_") or name.startswith(prefix + "tiehi_")}
            expected |= ties
            counts["ties"] += len(ties)
            failures.check(any(name.startswith(prefix + "tielo_") for name in ties),
                           "spares: group %d,%d has no tie-low cell" % (column, row))
            for function, count, master in contents:
                for index in range(int(count)):
                    name = "%s%s_%d" % (prefix, function, index)
                    expected.add(name)
                    if not failures.check(name in components, "spares: %s is missing" % name):
                        continue
                    counts["cells"] += 1
                    component = components[name]
                    failures.check(component["master"] == master, "spares: %s is a %s, not a %s"
                                   % (name, component["master"], master))
                    if master in twins:
                        counts["flops"] += 1
                        clock = netlist.clock_port(name, "CLK")
                        failures.check(clock in ("clk", "pclk"), "spares: flop %s is clocked by %s" % (name, clock))
                    elif name not in used:
                        for pin, data in macros.get(component["master"], {}).get("pins", {}).items():
                            if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL":
                                failures.check((name, pin) not in netlist.pin_net,
                                               "spares: output %s/%s of an unused spare is connected" % (name, pin))
                    if name in used:
                        counts["used"] += 1
                        continue
                    # Every input but the clock and scan pins on a tie cell of the group
                    for pin, data in macros.get(component["master"], {}).get("pins", {}).items():
                        if data["direction"] != "INPUT" or data["use"] not in ("SIGNAL", "CLOCK"):
                            continue
                        if master in twins and pin in free_pins:
                            continue
                        net = netlist.pin_net.get((name, pin))
                        driver = netlist.driver.get(net) if net else None
                        want = tie_high if master in twins and pin == tie_high_pin else tie_low
                        failures.check(driver is not None and driver[0] in ties and driver[0] != "PIN"
                                       and components[driver[0]]["master"] == want,
                                       "spares: input %s/%s is not tied by its group's %s" % (name, pin, want))
            for tie in ties:
                net = [n for (inst, _pin), n in netlist.pin_net.items() if inst == tie]
                loads = len(netlist.loads.get(net[0], [])) if net else 0
                failures.check(loads <= fanout, "spares: tie cell %s drives %d pins, over %d" % (tie, loads, fanout))
    extra = spares - expected
    failures.check(not extra, "spares: %d cells named spare_ outside the groups, such as %s"
                   % (len(extra), sorted(extra)[:3]))
    # Fixed, and where the placed layout put them
    for name in sorted(spares & expected):
        component = components[name]
        failures.check(component["status"] == "FIXED", "spares: %s is not fixed" % name)
        if reference is not None:
            place = reference["components"].get(name)
            if failures.check(place is not None, "spares: %s is not in the reference layout" % name):
                failures.check(place["location"] == component["location"] and place["master"] == component["master"],
                               "spares: %s moved or changed from %s %s to %s %s" % (
                                   name, place["master"], place["location"], component["master"],
                                   component["location"]))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", required=True, help="make files of settings, later ones first")
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference-def", help="the placed layout, whose spare places a later layout must keep")
    parser.add_argument("--spares-used", help="spares that an ECO uses, one name a line: the tie rule skips them")
    args = parser.parse_args()
    failures = Failures()

    # Settings
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    kit = settings.get("KIT_DEFINE")
    if kit not in TARGETS:
        raise SystemExit("check_placed: unknown kit %r in %s" % (kit, " ".join(args.settings)))
    low, high = TARGETS[kit]["layers"]
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "CORE_UTILIZATION", "CORE_ASPECT_RATIO",
                 "SCAN_FLOP_MAP", "SCAN_IN_PIN", "SCAN_OUT_PIN"):
        if name not in settings or "$(" in settings[name]:
            raise SystemExit("check_placed: %s missing from %s, or not a plain value" % (name, " ".join(args.settings)))
    failures.check(settings["MIN_ROUTING_LAYER"] == low and settings["MAX_ROUTING_LAYER"] == high,
                   "settings: routing layers %s-%s, not %s-%s"
                   % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], low, high))
    failures.check(float(settings["CORE_UTILIZATION"]) == UTILIZATION,
                   "settings: CORE_UTILIZATION %s, not %g" % (settings["CORE_UTILIZATION"], UTILIZATION))
    failures.check(abs(float(settings["CORE_ASPECT_RATIO"]) - 1 / ASPECT) < 1e-9,
                   "settings: CORE_ASPECT_RATIO %s, not %g" % (settings["CORE_ASPECT_RATIO"], 1 / ASPECT))

    macros = read_lef_macros(args.lef)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed)

    # Floorplan and placed utilization, outline, pins
    floorplan_utilization, _ = utilization(floorplan, macros)
    failures.check(abs(floorplan_utilization - UTILIZATION) <= UTILIZATION_BAND,
                   "floorplan: utilization %.1f %%, outside %g +- %g %%"
                   % (floorplan_utilization, UTILIZATION, UTILIZATION_BAND))
    placed_utilization, core = utilization(placed, macros)
    ratio = check_outline(placed, failures)
    num_eta = check_pins(placed, core, failures)
    failures.check(all(not pin["special"] or pin["layer"] is not None for pin in placed["pins"].values()),
                   "pins: a supply pin without a shape")
    unplaced = [name for name, component in placed["components"].items() if component["location"] is None]
    failures.check(not unplaced, "placement: %d cells unplaced, such as %s" % (len(unplaced), unplaced[:3]))

    summary = check_chains(placed, macros, settings, failures)
    used = set()
    if args.spares_used:
        with open(args.spares_used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    reference = read_def(args.reference_def) if args.reference_def else None
    spares = check_spares(placed, macros, settings, reference, used, failures)

    units = placed["units"]
    x0, y0, x1, y1 = placed["die"]
    print("die %.3f x %.3f um, aspect %.3f, NUM_ETA %d" % ((x1 - x0) / units, (y1 - y0) / units, ratio, num_eta))
    print("utilization %.1f %% after the scan swap, %.1f %% placed" % (floorplan_utilization, placed_utilization))
    print("routing layers %s-%s" % (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]))
    for index, clocks, count in summary:
        print("chain %d: %s, %d flops" % (index, ",".join(clocks), count))
    print("spares: %d cells (%d flops) and %d tie cells%s%s" % (
        spares["cells"], spares["flops"], spares["ties"],
        ", %d listed as used" % spares["used"] if used else "",
        ", places as in %s" % args.reference_def if reference else ""))
    if failures.items:
        for item in failures.items:
            print("FAIL " + item)
        print("check_placed: %d failures" % len(failures.items))
        return 1
    print("check_placed: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
