#!/usr/bin/env python3
"""Workload power of a routed level by register group and clock gate, with the saving of column gates."""
import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

KITS = {
    "asap7": {
        "flop": r"(DFF|SDF)\w*_ASAP7_75t_\w+",
        "gate": r"ICGx\w*_ASAP7_75t_\w+",
        "buffer": r"(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+",
        "physical": r"(FILLER|TAPCELL|DECAP|TIEHI|TIELO)\w*_ASAP7_75t_\w+",
        "outputs": {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"},
    },
    "ihp": {
        "flop": r"sg13g2_s?df\w+",
        "gate": r"sg13g2_slgcp_\d+",
        "buffer": r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)\w*",
        "physical": r"sg13g2_(fill|decap|tiehi|tielo|antennanp)\w*",
        "outputs": {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"},
    },
}
ROOTS = ("clk", "pclk")

# Register groups by RTL name, checked in this order
REGISTER = r"(\[\d+\])*\$\w+"
GROUPS = [
    ("stage 4 column sums", [r"u_iso_sum\.g_col\[\d+\]\.column"]),
    ("stage 5 square, window, window_sat", [r"u_iso_sum\.g_col\[\d+\]\.g_core\.(square|window|window_sat)"]),
    ("stage 6 energy, ring, sat", [r"u_iso_sum\.g_col\[\d+\]\.g_core\.(energy|ring|sat)"]),
    ("stage 7 s7_energy, s7_ring, s7_sat", [r"u_selector\.s7_(energy|ring|sat)", r"u_selector\.g_stage7\[\d+\]\.s7_(energy|ring|sat)_q"]),
    ("flags and counts", [r"u_local_max\.g_col\[\d+\]\.g_core\.flag", r"u_selector\.s7_(flag|lower)"]),
]
GROUP_PATTERNS = [(name, re.compile("(" + "|".join(paths) + ")" + REGISTER + "$")) for name, paths in GROUPS]

# Column gates of stages 5 to 7, loaded at the workload's rates
TARGET_GROUPS = [GROUPS[1][0], GROUPS[2][0], GROUPS[3][0]]
FLOPS_PER_COLUMN = 27
GOAL = 0.85
CLOCK_FANOUT_LIMIT = 8


def fail(message):
    sys.exit(f"power_groups.py: {message}")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", "", text), flags=re.S)
    ports, instances = set(), {}
    header = re.match(r"\s*module\s+\w+\s*\([^;]*\);", text)
    if not header:
        fail(f"{path}: no module header")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0 or body[end + len("endmodule"):].strip():
        fail(f"{path}: no endmodule at the end")
    for statement in body[:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)$", statement)
        if declaration:
            if declaration.group(1) != "wire":
                ports.add(declaration.group(3).lstrip("\\"))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        # The power table drops the escape backslash, so names here drop it too
        pins = {}
        rest = instance.group(3)
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", rest):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        if re.sub(r"\.(\w+)\s*\(([^()]*)\)|[\s,]", "", rest):
            fail(f"{path}: unparsed connections of {instance.group(2)}")
        name = instance.group(2).lstrip("\\")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (instance.group(1), pins)
    return ports, instances


def read_power(path):
    rows = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: wrong or missing header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line[:80]}'")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            fail(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_total(path):
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw in {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist (final.v)")
    parser.add_argument("--power", required=True, help="sign-off per-instance power (instances.tsv)")
    parser.add_argument("--report", required=True, help="sign-off report.json with power_mw")
    parser.add_argument("--rates", default="0.137,0.062,0.062", help="load rates of stages 5, 6 and 7")
    args = parser.parse_args()
    try:
        rates = [float(rate) for rate in args.rates.split(",")]
    except ValueError:
        rates = []
    if len(rates) != len(TARGET_GROUPS) or not all(0 <= rate <= 1 for rate in rates):
        fail(f"--rates needs {len(TARGET_GROUPS)} rates between 0 and 1, not '{args.rates}'")
    targets = dict(zip(TARGET_GROUPS, rates))

    ports, instances = read_netlist(args.netlist)
    power = read_power(args.power)
    power_mw = read_total(args.report)

    # Kit from the cell names
    cells = {cell for cell, _ in instances.values()}
    kit_name = "asap7" if any("_ASAP7_75t_" in cell for cell in cells) else "ihp" if any(
        cell.startswith("sg13g2_") for cell in cells) else None
    if not kit_name:
        fail("netlist cells belong to neither kit")
    kit = {key: re.compile(value + "$") if isinstance(value, str) else value for key, value in KITS[kit_name].items()}

    # Netlist and power table must hold the same cells
    for name, (cell, _) in instances.items():
        if name not in power:
            fail(f"{name} is in the netlist but not in the power table")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist but {power[name][0]} in the power table")
    for name, (cell, _) in power.items():
        if name not in instances and not kit["physical"].match(cell):
            fail(f"{name} ({cell}) is in the power table but not in the netlist")

    # Drivers and loads of every net
    driver, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in kit["outputs"]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Trace each clock pin up to its nearest gate and its root port
    clock_cells, traced = set(), {}

    def trace(net):
        path = []
        while net not in traced:
            if net in ports:
                if net not in ROOTS:
                    fail(f"clock traced to the port {net}, not to {' or '.join(ROOTS)}")
                traced[net] = (None, net)
                break
            if net not in driver:
                fail(f"clock net {net} has no driver")
            name = driver[net][0]
            cell, pins = instances[name]
            if kit["gate"].match(cell):
                path.append((net, name))
                net = pins.get("CLK")
            elif kit["buffer"].match(cell) and "A" in pins:
                path.append((net, None))
                net = pins["A"]
            else:
                fail(f"clock net {net} is driven by {name} ({cell}), neither a buffer nor a clock gate")
            clock_cells.add(name)
            if net is None:
                fail(f"clock gate {name} has no clock input")
        gate, root = traced[net]
        for net, name in reversed(path):
            gate = name or gate
            traced[net] = (gate, root)
        return traced[path[0][0]] if path else traced[net]

    flops = {}
    clock_cells.update(name for name, (cell, _) in instances.items() if kit["gate"].match(cell))
    for name, (cell, pins) in instances.items():
        is_flop, is_gate = kit["flop"].match(cell), kit["gate"].match(cell)
        if "CLK" in pins and not (is_flop or is_gate):
            fail(f"{name} ({cell}) has a clock pin but is neither a flop nor a clock gate")
        if is_flop or is_gate:
            if "CLK" not in pins:
                fail(f"{name} ({cell}) has no clock connection")
            gate, root = trace(pins["CLK"])
            if is_flop:
                flops[name] = (gate, root)

    # Register groups, each flop in exactly one
    members = defaultdict(list)
    for name, (gate, root) in flops.items():
        matched = [group for group, pattern in GROUP_PATTERNS if pattern.match(name)]
        if len(matched) > 1:
            fail(f"{name} matches the groups {matched}")
        if matched:
            members[matched[0]].append(name)
        elif gate:
            members["gated flops (behind an existing gate)"].append(name)
        else:
            members[f"other ungated flops ({root})"].append(name)
    order = [group for group, _ in GROUPS] + ["other ungated flops (clk)", "other ungated flops (pclk)",
                                              "gated flops (behind an existing gate)"]
    if sum(len(members[group]) for group in order) != len(flops) or set(members) - set(order):
        fail("the groups do not count every flop exactly once")
    columns = {re.match(r"u_iso_sum\.g_col\[(\d+)\]", name).group(1) for name in members[GROUPS[1][0]]}
    for group in targets:
        if len(members[group]) != FLOPS_PER_COLUMN * len(columns) or not columns:
            fail(f"{group} has {len(members[group])} flops, not {FLOPS_PER_COLUMN} for each of {len(columns)} columns")

    # Sorted, so the float sums do not depend on set order
    def sums(names):
        names = sorted(names)
        return [sum(power[name][1][index] for name in names) for index in range(4)]

    # Group table
    print(f"kit {kit_name}, {len(instances)} cells, {len(flops)} flops, "
          f"{sum(1 for cell, _ in instances.values() if kit['gate'].match(cell))} clock gates, {len(columns)} core columns")
    print()
    print(f"{'group':40} {'flops':>6} {'gated':>7} {'clock':>8} {'internal':>9} {'switching':>9} "
          f"{'leakage':>9} {'total mW':>9} {'uW/flop':>8}")
    rows = []
    for group in order:
        names = members[group]
        gated = sum(1 for name in names if flops[name][0])
        roots = "/".join(sorted({flops[name][1] for name in names})) or "-"
        gated_text = "yes" if names and gated == len(names) else "no" if gated == 0 else f"{gated}"
        values = sums(names)
        rows.append(values)
        per_flop = f"{values[3] * 1e3 / len(names):8.3f}" if names else f"{'-':>8}"
        print(f"{group:40} {len(names):6d} {gated_text:>7} {roots:>8} {values[0]:9.4f} {values[1]:9.4f} "
              f"{values[2]:9.4f} {values[3]:9.4f} {per_flop}")

    gates = sorted(name for name in clock_cells if kit["gate"].match(instances[name][0]))
    buffers = sorted(clock_cells - set(gates))
    physical = [name for name, (cell, _) in power.items() if kit["physical"].match(cell)]
    rest = set(power) - set(flops) - clock_cells - set(physical)
    for label, names in (("clock gates", gates), ("clock buffers and inverters", buffers),
                         ("combinational", rest), ("fillers, taps and ties", physical)):
        values = sums(names)
        rows.append(values)
        print(f"{label:40} {len(names):6d} {'':7} {'':8} {values[0]:9.4f} {values[1]:9.4f} "
              f"{values[2]:9.4f} {values[3]:9.4f}")
    total = [sum(row[index] for row in rows) for index in range(4)]
    table = sums(power)
    if any(abs(total[index] - table[index]) > 1e-9 for index in range(4)):
        fail("the groups do not add up to the power table")
    difference = total[3] - power_mw
    print(f"{'sum':40} {len(power):6d} {'':7} {'':8} {total[0]:9.4f} {total[1]:9.4f} {total[2]:9.4f} {total[3]:9.4f}")
    clock = sums(gates + buffers)
    print(f"clock network {clock[3]:.4f} mW ({clock[0]:.4f} internal, {clock[1]:.4f} switching), "
          f"leakage total {total[2]:.4f} mW")
    print(f"sum {total[3]:.6f} mW against power_mw {power_mw:.6f} mW, difference {difference:+.3e} mW")
    if abs(difference) > 1e-3 * power_mw:
        fail(f"the instance sum differs from power_mw by {difference:+.4f} mW")

    # Revision C's layouts have these gates already, and the estimate then has nothing to price
    gated_already = all(flops[name][0] for group in targets for name in members[group])
    if gated_already:
        print()
        print("estimate: none, the flops of stages 5 to 7 are behind clock gates already")
    else:
        # Leaf buffers of the target flops
        # A mixed leaf is charged by its share of sinks. Leaves that drive only target flops give a
        # second figure per flop, and the two bound the leaf saving.
        group_of = {name: group for group in targets for name in members[group]}
        leaf_share, pure_power, pure_sinks, pure_count = defaultdict(float), 0.0, 0, 0
        for name in buffers:
            net = next(net for pin, net in instances[name][1].items() if pin in kit["outputs"])
            sinks = loads[net]
            hits = Counter(group_of[sink] for sink, pin in sinks if sink in group_of and pin == "CLK")
            if not hits:
                continue
            for group, count in hits.items():
                leaf_share[group] += power[name][1][3] * count / len(sinks)
            if sum(hits.values()) == len(sinks):
                pure_power += power[name][1][3]
                pure_sinks += len(sinks)
                pure_count += 1
        pure_per_flop = pure_power / pure_sinks if pure_sinks else None

        # One existing gate as the cost of a new one
        same_kind = [name for name in gates if instances[name][0] == instances[gates[0]][0]] if gates else []
        if not same_kind:
            fail("no existing clock gate to price a new one")
        gate_kind = instances[same_kind[0]][0]
        gate_mean = statistics.mean(power[name][1][3] for name in same_kind)
        gate_max = max(power[name][1][3] for name in same_kind)
        new_gates = len(targets) * len(columns)

        print()
        print(f"estimate: {new_gates} new gates ({gate_kind}), {FLOPS_PER_COLUMN} flops each")
        print(f"{'group':40} {'rate':>6} {'internal':>9} {'switching':>9} {'regs low':>9} {'regs high':>9} "
              f"{'leaf share':>10} {'leaf pure':>9}")
        saving = {"low": 0.0, "high": 0.0}
        for group, rate in targets.items():
            values = sums(members[group])
            share = leaf_share[group] * (1 - rate)
            pure = pure_per_flop * len(members[group]) * (1 - rate) if pure_per_flop is not None else share
            registers = (values[0] * (1 - rate), values[3] * (1 - rate))
            saving["low"] += registers[0] + min(share, pure)
            saving["high"] += registers[1] + max(share, pure)
            pure_text = f"{pure:9.4f}" if pure_per_flop is not None else f"{'-':>9}"
            print(f"{group:40} {rate:6.3f} {values[0]:9.4f} {values[1]:9.4f} {registers[0]:9.4f} {registers[1]:9.4f} "
                  f"{share:10.4f} {pure_text}")
        print(f"leaf buffers driving only these flops: {pure_count}, {pure_sinks} sinks, {pure_power:.4f} mW")
        cost = {"low": new_gates * gate_max, "high": new_gates * gate_mean}
        print(f"new gate cost: {cost['high']:.4f} mW at the mean of {len(same_kind)} existing gates "
              f"({gate_mean * 1e3:.3f} uW each), {cost['low']:.4f} mW at the largest ({gate_max * 1e3:.3f} uW)")
        for case in ("low", "high"):
            net = saving[case] - cost[case]
            after = (power_mw - net) / power_mw
            verdict = "meets" if after <= GOAL else "misses"
            print(f"saving {case}: {net:.4f} mW, {100 * net / power_mw:.2f} % of {power_mw:.4f} mW, "
                  f"leaving {100 * after:.2f} %, which {verdict} the {100 * GOAL:.0f} % goal")

    # Gate loads and clock-net fanout
    print()
    per_gate = Counter(gate for gate, _ in flops.values() if gate)
    by_kind = defaultdict(list)
    for name in gates:
        by_kind[re.sub(r"\d+", "N", name)].append(name)
    behind = defaultdict(list)
    for name, (gate, _) in flops.items():
        if gate:
            behind[gate].append(name)
    print(f"{'existing gates':46} {'count':>5} {'flops per gate':>14} {'uW per gate':>11} {'uW per flop':>11} "
          f"{'gate fanout':>11}")
    for kind, names in sorted(by_kind.items()):
        counts = [per_gate[name] for name in names]
        spread = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)}..{max(counts)}"
        mean = statistics.mean(power[name][1][3] for name in names) * 1e3
        loaded = [flop for name in names for flop in behind[name]]
        per_flop = sums(loaded)[3] * 1e3 / len(loaded) if loaded else 0.0
        outputs = [len(loads[net]) for name in names for pin, net in instances[name][1].items() if pin in kit["outputs"]]
        reach = f"{min(outputs)}" if min(outputs) == max(outputs) else f"{min(outputs)}..{max(outputs)}"
        print(f"{kind:46} {len(counts):5d} {spread:>14} {mean:11.3f} {per_flop:11.3f} {reach:>11}")
    clock_nets = [net for name in clock_cells for pin, net in instances[name][1].items() if pin in kit["outputs"]]
    clock_nets += [root for root in ROOTS if root in ports]
    fanout = [len(loads[net]) for net in clock_nets]
    over = sum(1 for count in fanout if count > CLOCK_FANOUT_LIMIT)
    print(f"clock nets {len(fanout)}, fanout median {statistics.median(fanout):g}, max {max(fanout)}, "
          f"{over} above {CLOCK_FANOUT_LIMIT}; a new gate of {FLOPS_PER_COLUMN} flops needs at least "
          f"{math.ceil(FLOPS_PER_COLUMN / CLOCK_FANOUT_LIMIT)} buffers under an {CLOCK_FANOUT_LIMIT}-pin limit")


if __name__ == "__main__":
    main()
