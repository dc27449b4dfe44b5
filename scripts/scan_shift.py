#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist in the simulator."""
import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import time

EXTRA_BITS = 64
SIMULATION_LIMIT_S = 1800


# Structural netlist and the kit's cell models

def read_netlist(path):
    """Ports and instances of a flat netlist as the layout tools write it."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 0
            for name in match.group(5).split(","):
                ports[name.strip()] = (match.group(1), width)
            continue
        if words[0] in ("wire", "endmodule", "assign"):
            if words[0] == "assign":
                raise SystemExit("netlist: assignments are not handled (%s)" % statement[:60])
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("netlist: unparsed statement in %s: %s" % (path, statement[:80]))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", match.group(3)):
            pins[pin] = net.strip()
        instances[match.group(2)] = (match.group(1), pins)
    if module is None:
        raise SystemExit("netlist: no module in %s" % path)
    return module, ports, instances


def read_models(paths):
    """Port directions and the gate body of each cell model."""
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path, errors="replace").read())
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, port_list, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            gates = re.findall(r"^\s*(not|buf)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body, re.M)
            models[name] = {"ports": order, "directions": directions, "gates": gates}
    return models


def write_aliases(instances, models, aliases, path):
    """Models for masters that only differ from a modelled cell by their threshold voltage."""
    missing = sorted({master for master, _ in instances.values() if master not in models})
    lines = ["// Written by the netlist checks: cells of other threshold voltages mapped on modelled ones"]
    unresolved = []
    for master in missing:
        target = None
        for old, new in aliases:
            if master.endswith(old) and master[: -len(old)] + new in models:
                target = master[: -len(old)] + new
                break
        if target is None:
            unresolved.append(master)
            continue
        model = models[target]
        ports = model["ports"]
        lines.append("module %s (%s);" % (master, ", ".join(ports)))
        for port in ports:
            lines.append("  %s %s;" % (model["directions"][port], port))
        lines.append("  %s modelled (%s);" % (target, ", ".join(".%s(%s)" % (port, port) for port in ports)))
        lines.append("endmodule")
        models[master] = model
    if unresolved:
        raise SystemExit("models: no model for %s" % ", ".join(unresolved))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def liberty_time_unit_ps(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        head = handle.read(20000)
    match = re.search(r"time_unit\s*:\s*\"?\s*1\s*(ps|ns)", head)
    if not match:
        raise SystemExit("liberty: no time_unit in %s" % path)
    return {"ps": 1, "ns": 1000}[match.group(1)]


def clock_periods(sdc, mode):
    """Clock periods that the kit's constraints set for a mode."""
    script = "set sdc_mode %s\nsource %s\nputs \"$clk_period $pclk_period\"\n" % (mode, sdc)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    words = result.stdout.split()
    if result.returncode != 0 or len(words) != 2:
        raise SystemExit("constraints: no clock periods from %s in mode %s: %s" % (sdc, mode, result.stderr.strip()))
    return {"clk": float(words[0]), "pclk": float(words[1])}


def run_simulator(command, files, top, seed, directory, log_name):
    """Fill the simulator's command from make, run it, and return its exit code and log."""
    words = [word.replace("{files}", files).replace("{top}", top).replace("{seed}", str(seed))
             for word in shlex.split(command)]
    log_path = os.path.join(directory, log_name)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=directory,
                                    timeout=SIMULATION_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            status = "timed out after %d s" % SIMULATION_LIMIT_S
    return status, open(log_path, errors="replace").read(), time.time() - start


def tie_inputs(ports, driven):
    """Connections of the top for every input not in driven, held at 0."""
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in driven:
            connections.append(".%s(%d'b0)" % (name, max(width, 1)))
    return connections


# Chains traced through the netlist

class Connectivity:
    def __init__(self, instances, models):
        self.instances = instances
        self.models = models
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in instances.items():
            directions = models[master]["directions"]
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def gate(self, name):
        """'buf' or 'not' for a one-input cell modelled by that gate alone, else None."""
        master, pins = self.instances[name]
        model = self.models[master]
        inputs = [pin for pin, kind in model["directions"].items() if kind == "input"]
        outputs = [pin for pin, kind in model["directions"].items() if kind == "output"]
        if len(inputs) == 1 and len(outputs) == 1 and len(model["gates"]) == 1:
            kind, output, source = model["gates"][0]
            if output == outputs[0] and source == inputs[0]:
                return kind
        return None


def trace_chain(connectivity, start, end, scan_in_pin, scan_out_pin):
    """Flops from the net start to the port net end, with the inversions on the way."""
    flops = []
    inversions = 0
    seen = set()
    net = start
    while True:
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                found.append(("PORT", inverted))
            for inst, pin in connectivity.loads.get(current, []):
                master, pins = connectivity.instances[inst]
                if pin == scan_in_pin and scan_out_pin in pins:
                    found.append((inst, inverted))
                    continue
                kind = connectivity.gate(inst)
                if kind:
                    output = [p for p, d in connectivity.models[master]["directions"].items() if d == "output"][0]
                    if pins.get(output):
                        pending.append((pins[output], inverted + (kind == "not")))
        if len(found) != 1:
            return flops, inversions, "branches to %d places after %d flops" % (len(found), len(flops))
        inst, inverted = found[0]
        inversions += inverted
        if inst == "PORT":
            return flops, inversions, None
        if inst in seen:
            return flops, inversions, "loops back to %s" % inst
        seen.add(inst)
        flops.append(inst)
        # A flop whose scan output is the inverted one (QN, Q_N) inverts its stage
        if re.search(r"_?N$", scan_out_pin):
            inversions += 1
        net = connectivity.instances[inst][1].get(scan_out_pin)
        if not net:
            return flops, inversions, "%s drives nothing" % inst


def read_chains(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)\s*$", line)
        if not match:
            raise SystemExit("chains: unparsed line in %s: %s" % (path, line.strip()))
        if match.group(2) not in ("clk", "pclk"):
            raise SystemExit("chains: chain %s on clock %s, not clk or pclk" % (match.group(1), match.group(2)))
        chains[int(match.group(1))] = {"clock": match.group(2), "length": int(match.group(3)),
                                       "first": match.group(4), "last": match.group(5)}
    if not chains:
        raise SystemExit("chains: none in %s" % path)
    return chains


# Bench

def write_bench(path, top, ports, chains, patterns, cycles, periods_ps):
    width = ports["scan_in"][1]
    lines = ["// Written by scripts/scan_shift.py", "`timescale 1ps/1ps", "module scan_shift_tb;"]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg pclk = 1'b0;")
    lines.append("  reg [%d:0] scan_in = '0;" % (width - 1))
    lines.append("  wire [%d:0] scan_out;" % (width - 1))
    for clock in ("clk", "pclk"):
        busy = any(chain["clock"] == clock for chain in chains.values())
        lines.append("  bit %s_done = 1'b%d;" % (clock, 0 if busy else 1))
    lines.append("")
    lines.append("  // clocks at the shift period, pclk a quarter period later")
    lines.append("  always #%d clk = ~clk;" % (periods_ps["clk"] // 2))
    lines.append("  initial begin")
    lines.append("    #%d;" % (periods_ps["pclk"] // 4))
    lines.append("    forever #%d pclk = ~pclk;" % (periods_ps["pclk"] // 2))
    lines.append("  end")
    lines.append("")
    connections = [".clk(clk)", ".pclk(pclk)", ".rst_n(1'b1)", ".presetn(1'b1)", ".scan_mode(1'b1)",
                   ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    connections += tie_inputs(ports, {"clk", "pclk", "rst_n", "presetn", "scan_mode", "scan_en", "scan_in"})
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    for clock in ("clk", "pclk"):
        members = [index for index in sorted(chains) if chains[index]["clock"] == clock]
        if not members:
            continue
        lines.append("")
        lines.append("  // chains on %s: %s" % (clock, " ".join(str(index) for index in members)))
        for index in members:
            lines.append("  localparam bit [%d:0] pattern_%d = %d'b%s;"
                         % (cycles - 1, index, cycles, "".join(str(bit) for bit in reversed(patterns[index]))))
        lines.append("  initial begin")
        for index in members:
            lines.append("    scan_in[%d] = pattern_%d[0];" % (index, index))
        lines.append("    for (int cycle = 1; cycle < %d; cycle++) begin" % cycles)
        lines.append("      @(negedge %s);" % clock)
        lines.append("      $display(\"SHIFT %s %%0d %%b\", cycle, {%s});"
                     % (clock, ", ".join("scan_out[%d]" % index for index in reversed(members))))
        for index in members:
            lines.append("      scan_in[%d] = pattern_%d[cycle];" % (index, index))
        lines.append("    end")
        lines.append("    %s_done = 1'b1;" % clock)
        lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    wait (clk_done && pclk_done);")
    lines.append("    $display(\"SHIFT done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def observed_latency(outputs, pattern, cycles):
    """Shift count and inversion at which the output repeats the whole pattern."""
    driven = "".join(str(bit) for bit in pattern)
    inverted = "".join(str(1 - bit) for bit in pattern)
    length = len(pattern)
    for latency in range(1, cycles - length + 1):
        window = outputs[latency:latency + length]
        if window == driven:
            return latency, 0
        if window == inverted:
            return latency, 1
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching record, one line a chain")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--alias", nargs="*", default=[], help="OLD:NEW master suffixes for unmodelled cells")
    parser.add_argument("--sdc", required=True, help="the kit's constraint values")
    parser.add_argument("--liberty", required=True, help="a library of the kit, for its time unit")
    parser.add_argument("--scan-in-pin", required=True)
    parser.add_argument("--scan-out-pin", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    top, ports, instances = read_netlist(args.netlist)
    models = read_models(args.models)
    aliases = [tuple(pair.split(":")) for pair in args.alias]
    write_aliases(instances, models, aliases, os.path.join(args.out, "aliases.v"))
    chains = read_chains(args.chains)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise SystemExit("scan_shift: no scan ports on %s" % top)
    failures = []
    if sorted(chains) != list(range(ports["scan_in"][1])):
        failures.append("%d chains in %s for %d scan_in ports" % (len(chains), args.chains, ports["scan_in"][1]))

    # Trace each chain for its length and inversions
    connectivity = Connectivity(instances, models)
    traced = {}
    for index in sorted(chains):
        flops, inversions, problem = trace_chain(connectivity, "scan_in[%d]" % index, "scan_out[%d]" % index,
                                                 args.scan_in_pin, args.scan_out_pin)
        ends = [flop.lstrip("\\") for flop in flops[:1] + flops[-1:]]
        if not problem and not flops:
            problem = "holds no flop"
        elif not problem and ends != [chains[index]["first"], chains[index]["last"]]:
            problem = "runs from %s to %s" % tuple(ends)
        traced[index] = (len(flops), inversions % 2, problem)

    # Pattern longer than the longest chain, then zeros until it has come out
    longest = max(chain["length"] for chain in chains.values())
    pattern_length = longest + EXTRA_BITS
    cycles = pattern_length + longest + EXTRA_BITS
    generator = random.Random(args.seed)
    patterns = {}
    for index in sorted(chains):
        bits = [generator.randint(0, 1) for _ in range(pattern_length)]
        patterns[index] = bits + [0] * (cycles - pattern_length)

    unit = liberty_time_unit_ps(args.liberty)
    periods_ps = {name: int(round(value * unit)) for name, value in clock_periods(args.sdc, "shift").items()}
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, top, ports, chains, patterns, cycles, periods_ps)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([os.path.abspath(path) for path in args.models]
                               + [os.path.join(os.path.abspath(args.out), "aliases.v"),
                                  os.path.abspath(args.netlist), os.path.abspath(bench)]) + "\n")
    status, log, seconds = run_simulator(args.simulator, os.path.abspath(file_list), "scan_shift_tb", args.seed,
                                         args.out, "simulation.log")

    # Outputs per chain, one character a cycle from cycle 1
    outputs = {index: ["x"] for index in chains}
    members = {clock: [index for index in sorted(chains) if chains[index]["clock"] == clock] for clock in ("clk", "pclk")}
    finished = False
    for line in log.splitlines():
        match = re.match(r"^SHIFT (clk|pclk) (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            values = match.group(3).lower()[::-1]
            for position, index in enumerate(members[match.group(1)]):
                outputs[index].append(values[position])
        elif line.strip() == "SHIFT done":
            finished = True
    if status != 0 or not finished:
        failures.append("simulator exit %s%s, see %s" % (status, "" if finished else ", bench did not finish",
                                                        os.path.join(args.out, "simulation.log")))

    print("netlist %s, %d instances, shift periods clk %d ps pclk %d ps, %d cycles, simulated in %.0f s"
          % (args.netlist, len(instances), periods_ps["clk"], periods_ps["pclk"], cycles, seconds))
    for index in sorted(chains):
        chain = chains[index]
        length, parity, problem = traced[index]
        text = "".join(outputs[index])
        latency, inverted = (None, None)
        if len(text) == cycles:
            latency, inverted = observed_latency(text, patterns[index][:pattern_length], cycles)
        faults = []
        if problem:
            faults.append("trace " + problem)
        elif length != chain["length"]:
            faults.append("traced %d flops" % length)
        if latency is None:
            first_unknown = re.search(r"[xz]", text[chain["length"]:])
            faults.append("pattern not seen" + (", first unknown at cycle %d" % (first_unknown.start() + chain["length"])
                                                if first_unknown else ""))
        elif latency != chain["length"] or inverted != parity:
            faults.append("seen after %d shifts%s" % (latency, ", inverted" if inverted else ""))
        print("chain %d: %s, %d flops, expected latency %d %s, observed %s, %s"
              % (index, chain["clock"], chain["length"], chain["length"], "inverted" if parity else "true",
                 "%d %s" % (latency, "inverted" if inverted else "true") if latency else "none",
                 "pass" if not faults else "FAIL " + "; ".join(faults)))
        if faults:
            failures.append("chain %d: %s" % (index, "; ".join(faults)))
    print("scan_shift: took %.0f s" % (time.time() - start))
    if failures:
        for item in failures:
            print("FAIL " + item)
        print("scan_shift: %d failures" % len(failures))
        return 1
    print("scan_shift: pass, %d chains" % len(chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
