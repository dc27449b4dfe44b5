#!/usr/bin/env python3
"""Count the three copies of every protected bit of the SEU-tolerant level, and its voters, by instance name."""
import argparse
import fnmatch
import re
import sys

COPIES = 3

# Protected registers by instance name, with the synthesis suffix ($_DFF_P_ and the like) removed.
# Groups: copy, and entry, half and bit where the family has them. A half holds the low or high
# part of an entry, as in the released tables. What may reach the D pins of all three copies: the
# write data on the tables and CTRL.enable, and on CTRL.enable the write strobe too, since its load
# enable has no clock gate and lands on D.
COPY = r"\.g_copy\[(?P<copy>\d+)\]\."
FAMILIES = [
    {"name": "calibration", "entries": 64, "width": 10, "low_width": 5, "shared_at_d": ("write data",),
     "pattern": r"u_tables" + COPY + r"u_copy\.g_cal\[(?P<entry>\d+)\]\.(?P<half>low|high)_q\[(?P<bit>\d+)\]"},
    {"name": "threshold", "entries": 32, "width": 12, "low_width": 6, "shared_at_d": ("write data",),
     "pattern": r"u_tables" + COPY + r"u_copy\.g_thr\[(?P<entry>\d+)\]\.(?P<half>low|high)_q\[(?P<bit>\d+)\]"},
    {"name": "ctrl_enable", "entries": 1, "width": 1, "shared_at_d": ("write data", "strobe"),
     "pattern": r"u_tables" + COPY + r"u_copy\.ctrl_enable"},
    {"name": "enable_sync0", "entries": 1, "width": 1, "shared_at_d": (),
     "pattern": r"u_control" + COPY + r"u_enable_sync\.stage0"},
    {"name": "enable_sync1", "entries": 1, "width": 1, "shared_at_d": (),
     "pattern": r"u_control" + COPY + r"u_enable_sync\.stage1"},
    {"name": "scrub_index", "entries": 1, "width": 6, "shared_at_d": (),
     "pattern": r"u_tables" + COPY + r"u_copy\.scrub_index\[(?P<bit>\d+)\]"},
]

# Majority voters: the cells of a voter carry the name of its instance. Kinds by instance name,
# with the number of instances and of voted bits.
VOTER_CELL = re.compile(r"^(?P<voter>.*?\.u_\w*vote)\.")
VOTER_KINDS = [
    ("read", r"u_tables\.g_(cal|thr)\[\d+\]\.u_vote", 96, 1024),
    ("scrub", r"u_tables\.g_copy\[\d\]\.u_copy\.u_(cal|thr)_vote", 6, 66),
    ("scrub_index", r"u_tables\.g_copy\[\d\]\.u_copy\.u_index_vote", 3, 18),
    ("ctrl", r"u_tables\.g_copy\[\d\]\.u_copy\.u_ctrl_vote|u_apb\.u_ctrl_vote", 4, 4),
    ("enable", r"u_control\.u_enable_vote", 1, 1),
    ("reset", r"u_tables\.g_copy\[\d\]\.u_copy\.u_reset_vote|u_control\.g_copy\[\d\]\.u_clk_reset_vote"
              r"|u_control\.u_(clk|pclk)_reset_vote", 8, 8),
]
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")


# Names as the netlist and the DEF write them

def plain_name(name):
    """An instance or net name without the escapes of Verilog and DEF."""
    return name.strip().replace("\\", "")


def register_name(name):
    return REGISTER_SUFFIX.sub("", plain_name(name))


class Netlist:
    """A flat gate-level netlist: ports by bit, cells with their masters and pin connections."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.masters = {}
        self.connections = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"(?:^|;|\s)module\s+(\S+?)\s*[(;]", text)
        if len(modules) != 1:
            raise SystemExit("netlist: %d modules in %s, a flat netlist has one" % (len(modules), path))
        self.top = modules[0]
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split()
            if words and words[0] == "endmodule":
                words = words[1:]
                statement = " ".join(words)
            if not words or words[0] in ("module", "wire"):
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                for name in match.group(4).split(","):
                    name = plain_name(name)
                    if match.group(2) is None:
                        self.ports[name] = match.group(1)
                        continue
                    high, low = int(match.group(2)), int(match.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, index)] = match.group(1)
                continue
            if words[0] == "assign":
                raise SystemExit("netlist: an assignment in %s, not handled: %s" % (path, statement[:80]))
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit("netlist: unparsed statement in %s: %s" % (path, statement[:80]))
            name = plain_name(match.group(2))
            if name in self.masters:
                raise SystemExit("netlist: instance %s twice in %s" % (name, path))
            body = match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                pins[pin] = plain_name(net) if net.strip() else None
            if body.strip() and not pins:
                raise SystemExit("netlist: connections of %s not by name in %s" % (name, path))
            self.masters[name] = match.group(1)
            self.connections[name] = pins
        if not self.masters:
            raise SystemExit("netlist: no instances in %s" % path)


def read_liberty(path):
    """Pin directions and functions of each cell, and whether it holds state."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    cells = {}
    stack = []
    for match in token.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cells[argument] = {"pins": {}, "functions": {}, "sequential": False, "clock_gate": False}
            elif len(stack) == 3 and stack[1][0] == "cell" and group in ("ff", "latch", "ff_bank", "latch_bank",
                                                                         "statetable"):
                cells[stack[1][1]]["sequential"] = True
            continue
        if close:
            if not stack:
                raise SystemExit("liberty: unbalanced braces in %s" % path)
            stack.pop()
            continue
        value = value.strip('"').strip()
        if len(stack) == 2 and stack[1][0] == "cell" and attribute == "clock_gating_integrated_cell":
            cells[stack[1][1]]["clock_gate"] = True
            cells[stack[1][1]]["sequential"] = True
        elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
            cell = cells[stack[1][1]]
            if attribute == "direction":
                cell["pins"][stack[2][1]] = value
            elif attribute == "function":
                cell["functions"][stack[2][1]] = value.replace(" ", "")
    if stack:
        raise SystemExit("liberty: %s ends inside group %s" % (path, stack[-1][0]))
    if not cells:
        raise SystemExit("liberty: no cells in %s" % path)
    for cell in cells.values():
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        functions = [cell["functions"].get(pin, "") for pin in outputs]
        cell["tie"] = not inputs and bool(outputs) and all(function in ("0", "1") for function in functions)
        cell["buffer"] = None
        if len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]:
            name = inputs[0]
            if functions[0] in (name, "(%s)" % name):
                cell["buffer"] = "buf"
            elif functions[0] in ("!%s" % name, "!(%s)" % name, "(!%s)" % name, "%s'" % name):
                cell["buffer"] = "inv"
    return cells


class Connectivity:
    """Drivers and loads of every net, by the pin directions of the library."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.problems = []
        missing = sorted({master for master in netlist.masters.values() if master not in library})
        if missing:
            raise SystemExit("netlist: masters not in the Liberty: %s" % ", ".join(missing[:10]))
        for name, pins in netlist.connections.items():
            cell = library[netlist.masters[name]]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell["pins"].get(pin)
                if direction == "output":
                    if net in self.driver:
                        self.problems.append("net %s has two drivers, %s and %s" % (net, self.driver[net][0], name))
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise SystemExit("netlist: pin %s of %s is not an input or output of %s"
                                     % (pin, name, netlist.masters[name]))
        for port, direction in netlist.ports.items():
            if direction == "input":
                if port in self.driver:
                    self.problems.append("input port %s is driven by %s" % (port, self.driver[port][0]))
                self.driver[port] = ("PORT", port)
            else:
                self.loads.setdefault(port, []).append(("PORT", port))
        self.constant = {}
        self.cones = {}
        self.find_voters()

    def cell(self, name):
        return self.library[self.netlist.masters[name]]

    def inputs(self, name):
        pins = self.netlist.connections[name]
        return [pins.get(pin) for pin in self.cell(name)["inputs"]]

    def outputs(self, name):
        pins = self.netlist.connections[name]
        return [pins[pin] for pin in self.cell(name)["outputs"] if pins.get(pin)]

    def find_voters(self):
        """Voter cells by instance name. Buffers that the layout put between cells of one voter join it."""
        self.voter_of = {}
        for name in self.netlist.masters:
            match = VOTER_CELL.match(name)
            if match and not self.cell(name)["sequential"]:
                self.voter_of[name] = match.group("voter")
        changed = True
        while changed:
            changed = False
            for name in self.netlist.masters:
                if name in self.voter_of or not self.cell(name)["buffer"]:
                    continue
                driver = self.driver.get(self.inputs(name)[0], (None, None))[0]
                voter = self.voter_of.get(driver)
                loads = [load for net in self.outputs(name) for load, _ in self.loads.get(net, [])]
                if voter and loads and all(self.voter_of.get(load) == voter for load in loads):
                    self.voter_of[name] = voter
                    changed = True
        self.voters = {}
        for name, voter in self.voter_of.items():
            self.voters.setdefault(voter, []).append(name)

    def root(self, net):
        """The net that a chain of buffers and inverters repeats."""
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT" or not self.cell(driver[0])["buffer"]:
                return net
            net = self.inputs(driver[0])[0]
        return net

    def voter_cone(self, net):
        """Cells of a voter behind one of its nets, and the voter's inputs behind it: the nets that enter
        the voter, grouped by the net that they repeat, since the layout may feed one input to the
        voter's cells through several buffers."""
        if net in self.cones:
            return self.cones[net]
        voter = self.voter_of[self.driver[net][0]]
        inside = set()
        groups = {}
        pending = [self.driver[net][0]]
        while pending:
            current = pending.pop()
            if current in inside:
                continue
            inside.add(current)
            for source in self.inputs(current):
                if source is None or self.is_constant(source):
                    continue
                driver = self.driver.get(source, (None, None))[0]
                if self.voter_of.get(driver) == voter:
                    pending.append(driver)
                else:
                    groups.setdefault(self.root(source), set()).add(source)
        self.cones[net] = (inside, groups)
        return self.cones[net]

    def is_constant(self, net):
        if net in self.constant:
            return self.constant[net]
        self.constant[net] = False
        driver = self.driver.get(net)
        result = False
        if driver and driver[0] != "PORT":
            cell = self.cell(driver[0])
            if cell["tie"]:
                result = True
            elif not cell["sequential"]:
                result = all(source is None or self.is_constant(source) for source in self.inputs(driver[0]))
        self.constant[net] = result
        return result

    def voter_outputs(self, voter):
        """Nets of a voter that leave it and vote three inputs: one a voted bit."""
        outputs = []
        for name in self.voters[voter]:
            for net in self.outputs(name):
                if (any(load == "PORT" or self.voter_of.get(load) != voter for load, _ in self.loads.get(net, []))
                        and len(self.voter_cone(net)[1]) == COPIES):
                    outputs.append(net)
        return outputs


# Protected copies

def compile_families():
    return [dict(family, regex=re.compile("^" + family["pattern"] + "$")) for family in FAMILIES]


def classify(name, families):
    """Family, (entry, bit) and copy of a protected register name, or None."""
    base = register_name(name)
    for family in families:
        match = family["regex"].match(base)
        if not match:
            continue
        groups = match.groupdict()
        entry = int(groups["entry"]) if groups.get("entry") is not None else 0
        bit = int(groups["bit"]) if groups.get("bit") is not None else 0
        if groups.get("half") == "high":
            bit += family["low_width"]
        elif groups.get("half") == "low" and bit >= family["low_width"]:
            bit += family["width"]
        return family, (entry, bit), int(groups["copy"])
    return None


def expected_keys(family):
    return [(entry, bit) for entry in range(family["entries"]) for bit in range(family["width"])]


def find_copies(names, families):
    """Protected registers among names: {family: {key: {copy: [names]}}}, and the names out of range."""
    found = {family["name"]: {} for family in families}
    stray = []
    for name in names:
        hit = classify(name, families)
        if hit is None:
            continue
        family, key, copy = hit
        entry, bit = key
        if copy >= COPIES or entry >= family["entries"] or bit >= family["width"]:
            stray.append((family["name"], name))
            continue
        found[family["name"]].setdefault(key, {}).setdefault(copy, []).append(name)
    return found, stray


def key_text(family, key):
    entry, bit = key
    if family["entries"] == 1:
        return "%s bit %d" % (family["name"], bit)
    return "%s entry %d bit %d" % (family["name"], entry, bit)


def voter_kind(voter):
    for kind, pattern, _, _ in VOTER_KINDS:
        if re.match("^(%s)$" % pattern, voter):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist, synthesized or final")
    parser.add_argument("--liberty", required=True, help="a library of the kit, for pin directions")
    parser.add_argument("--register-masters", required=True, help="patterns of register masters")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--output-pin", default="Q")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    connectivity = Connectivity(netlist, read_liberty(args.liberty))
    families = compile_families()
    patterns = args.register_masters.split()
    found, stray = find_copies(netlist.masters, families)
    failures = []
    for family_name, name in stray:
        failures.append("%s: %s is outside the entries, bits or copies" % (family_name, name))

    print("netlist %s, %d instances" % (args.netlist, len(netlist.masters)))
    total = 0
    for family in families:
        copies = found[family["name"]]
        counts = {"missing": 0, "extra": sum(1 for name, _ in stray if name == family["name"]), "merged": 0,
                  "not registers": 0}
        present = 0
        for key in expected_keys(family):
            by_copy = copies.get(key, {})
            label = key_text(family, key)
            for copy in range(COPIES):
                names = by_copy.get(copy, [])
                present += len(names)
                if not names:
                    counts["missing"] += 1
                    failures.append("%s: copy %d missing" % (label, copy))
                elif len(names) > 1:
                    counts["extra"] += 1
                    failures.append("%s: copy %d in %d instances: %s" % (label, copy, len(names), ", ".join(names)))
                for name in names:
                    master = netlist.masters[name]
                    if not any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
                        counts["not registers"] += 1
                        failures.append("%s: %s is a %s, not a register" % (label, name, master))

            # Copies that share an output or a data net are one register in effect
            instances = [names[0] for _, names in sorted(by_copy.items()) if names]
            for pin in (args.output_pin, args.data_pin):
                nets = {}
                for name in instances:
                    net = netlist.connections[name].get(pin)
                    if net is None:
                        failures.append("%s: %s has no %s connection" % (label, name, pin))
                        continue
                    nets.setdefault(net, []).append(name)
                for net, sharing in nets.items():
                    if len(sharing) > 1:
                        counts["merged"] += 1
                        failures.append("%s: %s share the %s net %s" % (label, " and ".join(sharing), pin, net))
        expected = len(expected_keys(family)) * COPIES
        total += present
        print("%s: %d x %d bits, %d of %d copies, %s%s"
              % (family["name"], family["entries"], family["width"], present, expected,
                 ", ".join("%d %s" % (count, word) for word, count in counts.items()),
                 "" if present == expected and not any(counts.values()) else ", FAIL"))

    # Voters by kind, as instances and as voted bits
    kinds = {kind: [] for kind, _, _, _ in VOTER_KINDS}
    for voter in sorted(connectivity.voters):
        kind = voter_kind(voter)
        if kind is None:
            failures.append("voter %s is of no known kind" % voter)
        else:
            kinds[kind].append(voter)
    bits_total = 0
    for kind, _, instances_expected, bits_expected in VOTER_KINDS:
        voters = kinds[kind]
        cells = sum(len(connectivity.voters[voter]) for voter in voters)
        bits = sum(len(connectivity.voter_outputs(voter)) for voter in voters)
        bits_total += bits
        ok = len(voters) == instances_expected and bits == bits_expected
        print("voters %s: %d instances of %d, %d voted bits of %d, %d cells%s"
              % (kind, len(voters), instances_expected, bits, bits_expected, cells, "" if ok else ", FAIL"))
        if not ok:
            failures.append("voters %s: %d instances and %d bits, not %d and %d"
                            % (kind, len(voters), bits, instances_expected, bits_expected))
    failures.extend(connectivity.problems[:20])

    if failures:
        for item in failures[:200]:
            print("FAIL " + item)
        if len(failures) > 200:
            print("FAIL ... %d more" % (len(failures) - 200))
        print("seu_copies: %d failures" % len(failures))
        return 1
    print("seu_copies: pass, %d copies of %d bits, %d voters of %d bits"
          % (total, total // COPIES, len(connectivity.voters), bits_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
