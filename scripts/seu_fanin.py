#!/usr/bin/env python3
"""Trace the fan-in of every copy of the protected bits and find cells that reach two copies of one bit."""
import argparse
import re
import sys

from seu_copies import (COPIES, Connectivity, Netlist, compile_families, expected_keys, find_copies, key_text,
                        read_liberty)

# Pins of a copy and of the clock gates on its clock. A trace stops at the sources that may reach the
# pin in all three copies: the write data ports, the write strobe, both or none.
FLOP_PINS = ("D", "SCE", "RESET_B")
GATE_PINS = {"GATE": ("strobe",), "SCE": ()}
MODES = {(): (False, False), ("write data",): (True, False), ("strobe",): (False, True),
         ("strobe", "write data"): (True, True)}


def bits_of(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


class Fanin(Connectivity):
    def __init__(self, netlist, library, strobe_pattern, data_ports):
        super().__init__(netlist, library)
        self.names = sorted(netlist.masters)
        self.index = {name: position for position, name in enumerate(self.names)}
        self.data_ports = re.compile("^(%s)\\[\\d+\\]$" % data_ports)
        self.find_strobe(strobe_pattern)
        self.write_data = {}
        self.memo = {mode: {} for mode in MODES}
        self.stops = {mode: {} for mode in MODES}
        self.active = set()

    def find_strobe(self, pattern):
        """The write strobe net, and the nets of the buffers and inverters that repeat it."""
        regex = re.compile("^(%s)$" % pattern)
        self.strobe_names = sorted(net for net in set(self.driver) | set(self.loads) if regex.match(net))
        self.strobe = set(self.strobe_names)
        pending = list(self.strobe)
        while pending:
            net = pending.pop()
            for load, _ in self.loads.get(net, []):
                if load != "PORT" and self.cell(load)["buffer"]:
                    for output in self.outputs(load):
                        if output not in self.strobe:
                            self.strobe.add(output)
                            pending.append(output)

    def is_write_data(self, net):
        """Whether the net carries nothing but the write data ports (and constants)."""
        if net in self.write_data:
            return self.write_data[net]
        self.write_data[net] = False
        driver = self.driver.get(net)
        result = False
        if driver is None:
            result = False
        elif driver[0] == "PORT":
            result = bool(self.data_ports.match(driver[1]))
        elif not self.cell(driver[0])["sequential"] and driver[0] not in self.voter_of:
            inputs = [source for source in self.inputs(driver[0]) if source and not self.is_constant(source)]
            result = bool(inputs) and all(self.is_write_data(source) for source in inputs)
        self.write_data[net] = result
        return result

    def reach(self, net, mode):
        """Cells whose output reaches the net, as a mask over the cell index."""
        memo = self.memo[mode]
        if net in memo:
            return memo[net]
        if (net, mode) in self.active:
            self.problems.append("combinational loop through net %s" % net)
            return 0
        stop_data, stop_strobe = MODES[mode]
        driver = self.driver.get(net)
        stops = set()
        if driver is None:
            self.problems.append("net %s has no driver" % net)
            mask = 0
        elif stop_strobe and net in self.strobe:
            mask = 0
            stops.add("strobe")
        elif stop_data and self.is_write_data(net):
            mask = 0
            stops.add("write data")
        elif driver[0] == "PORT" or self.is_constant(net):
            mask = 0
        elif self.cell(driver[0])["sequential"]:
            mask = 1 << self.index[driver[0]]
        else:
            self.active.add((net, mode))
            sources = [source for source in self.inputs(driver[0]) if source is not None]
            if driver[0] in self.voter_of:
                mask = self.reach_voter(driver[0], net, mode)
                sources = [source for nets in self.voter_cone(net)[1].values() for source in nets]
            else:
                mask = 1 << self.index[driver[0]]
                for source in sources:
                    mask |= self.reach(source, mode)
            for source in sources:
                stops |= self.stops[mode].get(source, set())
            self.active.discard((net, mode))
        memo[net] = mask
        self.stops[mode][net] = stops
        return mask

    def reach_voter(self, name, net, mode):
        """A voter's net: its own cells, and the cells that reach at least two of its three inputs. A net
        behind one input alone is a repeater of that input, which the layout may have put to other use."""
        inside, groups = self.voter_cone(net)
        mask = 0
        for cell in inside:
            mask |= 1 << self.index[cell]
        reaches = []
        for nets in groups.values():
            reach = 0
            for source in nets:
                reach |= self.reach(source, mode)
            reaches.append(reach)
        if len(reaches) == COPIES:
            first, second, third = reaches
            return mask | (first & second) | (first & third) | (second & third)
        if len(reaches) != 1:
            problem = "voter %s: net %s depends on %d inputs, not 3 (%s)" % (
                self.voter_of[name], net, len(reaches), ", ".join(sorted(groups)[:5]))
            if problem not in self.problems:
                self.problems.append(problem)
        for reach in reaches:
            mask |= reach
        return mask

    def clock_gates(self, name, clock_pin):
        """Clock gates on the clock path of a register, through buffers and inverters, and any fault."""
        gates = []
        net = self.netlist.connections[name].get(clock_pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return gates, "clock net %s has no driver" % net
            if driver[0] == "PORT":
                return gates, None
            cell = self.cell(driver[0])
            if cell["clock_gate"]:
                gates.append(driver[0])
                net = self.netlist.connections[driver[0]].get(clock_pin)
            elif cell["buffer"]:
                net = self.inputs(driver[0])[0]
            else:
                return gates, "clock passes through %s (%s)" % (driver[0], self.netlist.masters[driver[0]])
        return gates, "clock of %s does not reach a port" % name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist, final after the layout")
    parser.add_argument("--liberty", required=True, help="a library of the kit, for pin directions and state")
    parser.add_argument("--pins", nargs="+", default=list(FLOP_PINS), choices=FLOP_PINS, help="register pins traced")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--strobe-net", default=r"u_apb\.write_accepted",
                        help="pattern of the write strobe net, whose cone may reach the enables")
    parser.add_argument("--data-ports", default="pwdata", help="the write data ports, which may reach the D pins")
    parser.add_argument("--show", type=int, default=30, help="shared cells listed, the most widely shared first")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    fanin = Fanin(netlist, read_liberty(args.liberty), args.strobe_net, args.data_ports)
    families = compile_families()
    found, _ = find_copies(netlist.masters, families)
    failures = []
    print("netlist %s, %d instances, %d voters of %d cells, strobe net %s (%d nets with its repeaters)"
          % (args.netlist, len(netlist.masters), len(fanin.voters), len(fanin.voter_of),
             " ".join(fanin.strobe_names) or "not found", len(fanin.strobe)))
    if not fanin.strobe_names:
        failures.append("no net matches the strobe pattern %s, so its cone counts as shared logic" % args.strobe_net)
    if not fanin.voters:
        failures.append("no voter cells by name, so nothing is masked")

    # Every copy: its pins and the pins of the clock gates on its clock
    traced = 0
    pins_traced = {}
    exceptions = {}
    absent = {}
    shared_cells = {}
    bits_failed = {}
    for family in families:
        failed = 0
        copies_traced = 0
        data_mode = tuple(sorted(family["shared_at_d"]))
        for key in expected_keys(family):
            by_copy = found[family["name"]].get(key, {})
            label = key_text(family, key)
            masks = {}
            for copy in range(COPIES):
                names = by_copy.get(copy, [])
                if len(names) != 1:
                    failures.append("%s: copy %d in %d instances, not traced" % (label, copy, len(names)))
                    continue
                name = names[0]
                targets = []
                for pin in args.pins:
                    if pin not in fanin.cell(name)["pins"]:
                        # Registers outside the scan chains, such as synchronizer stages, have no SCE
                        if pin == "D":
                            failures.append("%s: %s (%s) has no pin D" % (label, name, netlist.masters[name]))
                        absent[pin] = absent.get(pin, 0) + 1
                    elif netlist.connections[name].get(pin) is None:
                        failures.append("%s: pin %s of %s is not connected" % (label, pin, name))
                    else:
                        targets.append((name, pin, data_mode if pin == "D" else (), pin))
                gates, problem = fanin.clock_gates(name, args.clock_pin)
                if problem:
                    failures.append("%s: copy %d: %s" % (label, copy, problem))
                for gate in gates:
                    for pin, mode in GATE_PINS.items():
                        if netlist.connections[gate].get(pin) is None:
                            failures.append("%s: pin %s of clock gate %s is not connected" % (label, pin, gate))
                        else:
                            targets.append((gate, pin, mode, "gate " + pin))
                per_pin = []
                for instance, pin, mode, kind in targets:
                    net = netlist.connections[instance][pin]
                    per_pin.append(("%s/%s" % (instance, pin), fanin.reach(net, mode)))
                    pins_traced[kind] = pins_traced.get(kind, 0) + 1
                    for stop in fanin.stops[mode].get(net, ()):
                        exception = "%s at %s" % (stop, kind)
                        exceptions[exception] = exceptions.get(exception, 0) + 1
                masks[copy] = per_pin
                traced += 1
                copies_traced += 1

            # Cells that reach two copies
            union = {}
            for copy, per_pin in masks.items():
                union[copy] = 0
                for _, mask in per_pin:
                    union[copy] |= mask
            copies = sorted(union)
            shared = 0
            for first in range(len(copies)):
                for second in range(first + 1, len(copies)):
                    shared |= union[copies[first]] & union[copies[second]]
            if shared:
                failed += 1
                bits_failed.setdefault(family["name"], []).append(label)
                for position in bits_of(shared):
                    entry = shared_cells.setdefault(position, {"bits": 0, "example": None})
                    entry["bits"] += 1
                    if entry["example"] is None:
                        pins = [pin for copy in copies for pin, mask in masks[copy] if mask >> position & 1]
                        entry["example"] = (label, pins)
        expected = len(expected_keys(family)) * COPIES
        print("%s: %d of %d copies traced, %d bits with a cell that reaches two copies%s"
              % (family["name"], copies_traced, expected, failed,
                 ", FAIL" if failed or copies_traced != expected else ""))
    print("pins traced: %s%s" % (", ".join("%s %d" % item for item in sorted(pins_traced.items())),
                                  "".join("; copies without %s: %d" % item for item in sorted(absent.items()))))
    print("pins whose trace stopped at an allowed source: %s"
          % (", ".join("%s %d" % item for item in sorted(exceptions.items())) or "none"))

    # Shared cells, the most widely shared first
    ranked = sorted(shared_cells.items(), key=lambda item: (-item[1]["bits"], fanin.names[item[0]]))
    for position, entry in ranked[:args.show]:
        name = fanin.names[position]
        label, pins = entry["example"]
        print("shared %s (%s): reaches two copies of %d bits, such as %s through %s"
              % (name, netlist.masters[name], entry["bits"], label, ", ".join(pins[:6])))
    if len(ranked) > args.show:
        print("shared: %d more cells" % (len(ranked) - args.show))
    for family_name, labels in bits_failed.items():
        failures.append("%s: %d bits reached in two copies by one cell, such as %s"
                        % (family_name, len(labels), labels[0]))
    failures.extend(fanin.problems[:50])
    if len(fanin.problems) > 50:
        failures.append("%d more netlist problems" % (len(fanin.problems) - 50))

    if failures:
        for item in failures[:200]:
            print("FAIL " + item)
        if len(failures) > 200:
            print("FAIL ... %d more" % (len(failures) - 200))
        print("seu_fanin: %d failures" % len(failures))
        return 1
    print("seu_fanin: pass, %d copies traced, no cell reaches two copies of a bit" % traced)
    return 0


if __name__ == "__main__":
    sys.exit(main())
