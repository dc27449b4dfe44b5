#!/usr/bin/env python3
"""Top-level parasitics of the strip: each instance's port nets from the block's SPEF, joined by ideal chip wires."""
import argparse
import json
import re
import sys

# Resistance of an ideal chip wire, in the SPEF's unit (ohm)
IDEAL_OHMS = 0.001


def fail(message):
    sys.exit("parasitics: " + message)


def read_block(path):
    """Header lines, and the port nets of the block: port name to its connections, caps and resistors."""
    header, names, nets = [], {}, {}
    section, current = "header", None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif words[0] == "*D_NET":
                section, current = "conn", {"net": words[1], "port": None, "conn": [], "cap": [], "res": []}
            elif words[0] == "*CONN":
                section = "conn"
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] == "*RES":
                section = "res"
            elif words[0] == "*END":
                if current["port"] is not None:
                    nets[current["port"]] = current
                section, current = "body", None
            elif section == "header":
                header.append(line.rstrip())
            elif section == "names":
                names[words[0]] = words[1]
            elif section == "conn" and words[0] in ("*P", "*I"):
                name = names.get(words[1], words[1])
                if words[0] == "*P":
                    current["port"] = name
                current["conn"].append((words[0], words[1], words[2]))
            elif section == "conn" and words[0] in ("*C", "*L", "*S", "*D"):
                continue
            elif section == "cap" and len(words) in (3, 4):
                current["cap"].append(words[1:])
            elif section == "res" and len(words) == 4:
                current["res"].append(words[1:])
            elif section in ("ports", "body"):
                continue
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    for unit in ("*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM"):
        if unit not in header:
            fail("%s: expected %s in its header" % (path, unit))
    return header, names, nets


class Writer:
    def __init__(self, names):
        self.names = names

    def node(self, word, instance, net, junction, own, internal, count):
        """The top-level name of a node of an instance's port net."""
        name = self.names.get(word, word)
        if name == net["port"]:
            return junction
        match = re.fullmatch(r"(\*\d+):(\d+)", word)
        if match and match.group(1) == net["net"]:
            if word not in internal:
                internal[word] = "%s:%d" % (own, count[0])
                count[0] += 1
            return internal[word]
        match = re.fullmatch(r"(\*\d+):(\S+)", word)
        if match and match.group(1) in self.names:
            return "%s/%s:%s" % (instance, self.names[match.group(1)], match.group(2))
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="the block's SPEF of one corner")
    parser.add_argument("--connections", required=True, help="the strip's top nets, from strip_netlist.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, names, block = read_block(args.spef)
    strip = json.load(open(args.connections))
    writer = Writer(names)
    # The block's header, in the order SPEF requires, for the strip's design
    lines = ['*DESIGN "%s"' % strip["top"] if line.startswith("*DESIGN ") else
             '*PROGRAM "strip_parasitics.py"' if line.startswith("*PROGRAM ") else line for line in header] + [""]
    joined = 0

    for top_net, net in sorted(strip["nets"].items()):
        drivers = [pin for pin in net["pins"] if pin[2] == "O"]
        drivers += [instance for instance in net["instances"] if instance[2] == "O"]
        if net["port"] and net["port"][1] == "I":
            drivers.append(net["port"])
        if len(drivers) != 1:
            fail("top net %s has %d drivers" % (top_net, len(drivers)))

        # OpenSTA looks for a net's parasitics under the net of its driver. A driver inside an
        # instance finds its port net from read_spef -path, and the loads outside count as pin
        # and port loads, so such a net is left to the instance's file.
        if any(instance[2] == "O" for instance in net["instances"]):
            continue
        name = top_net
        if net["port"]:
            junction = net["port"][0]
        else:
            junction = "%s:%s" % (drivers[0][0], drivers[0][1])

        connections, caps, resistors = [], {}, []
        if net["port"]:
            connections.append("*P %s %s" % (net["port"][0], net["port"][1]))
            if net["port"][0] != junction:
                resistors.append((net["port"][0], junction, IDEAL_OHMS))
        for cell, pin, direction in net["pins"]:
            node = "%s:%s" % (cell, pin)
            connections.append("*I %s %s" % (node, direction))
            if node != junction:
                resistors.append((node, junction, IDEAL_OHMS))

        # Each instance's port net, with its port node as the junction
        count = [1000]
        for instance, port, direction in net["instances"]:
            part = block.get(port)
            if part is None:
                continue
            internal = {}
            own = top_net
            for kind, word, pin_direction in part["conn"]:
                if kind == "*I":
                    connections.append("*I %s %s" % (writer.node(word, instance, part, junction, own, internal, count),
                                                     pin_direction))
            for fields in part["cap"]:
                nodes = [writer.node(word, instance, part, junction, own, internal, count) for word in fields[:-1]]
                ours = [node for node, word in zip(nodes, fields) if node is not None and
                        (node == junction or node.startswith(own + ":") or
                         any(word == conn[1] for conn in part["conn"]))]
                if not ours:
                    fail("%s: a capacitor of %s touches none of its nodes: %s" % (args.spef, port, " ".join(fields)))
                # A coupling capacitor counts to ground, as OpenSTA takes it with its default factor of 1
                caps[ours[0]] = caps.get(ours[0], 0.0) + float(fields[-1])
            for first, second, ohms in part["res"]:
                ends = [writer.node(word, instance, part, junction, own, internal, count) for word in (first, second)]
                if None in ends:
                    fail("%s: a resistor of %s leaves its net: %s %s" % (args.spef, port, first, second))
                resistors.append((ends[0], ends[1], float(ohms)))
            joined += 1

        lines += ["*D_NET %s %.6g" % (name, sum(caps.values())), "*CONN"] + connections
        lines.append("*CAP")
        lines += ["%d %s %.6g" % (index, node, value) for index, (node, value) in enumerate(sorted(caps.items()), 1)]
        lines.append("*RES")
        lines += ["%d %s %s %.6g" % (index, first, second, ohms)
                  for index, (first, second, ohms) in enumerate(resistors, 1)]
        lines += ["*END", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("parasitics: %s, %d top nets, %d port nets of the instances from %s" % (
        args.out, len(strip["nets"]), joined, args.spef))


if __name__ == "__main__":
    main()
