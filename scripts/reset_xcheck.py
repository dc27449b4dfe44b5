#!/usr/bin/env python3
"""Reset a netlist from unknown state, load its tables over APB, run one region and see its outputs stay known."""
import argparse
import os
import re
import sys
import time

from scan_shift import (clock_periods, liberty_time_unit_ps, read_models, read_netlist, run_simulator,
                        tie_inputs, write_aliases)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from model.eg_cluster_model import make_candidate, select_maxima, unpack_candidate  # noqa: E402

# Minimum reset of the specification, in cycles of each reset's own clock
RESET_CYCLES = 4
# A reset pin first sampled low in cycle a puts its domain in reset from cycle a + 2, and one first sampled
# high in cycle b releases it from cycle b + 2
SYNC_DELAY = 2
LATENCY = 13
HALO_DELAY = 2
REGION_ROWS = 24
IDLE_ROWS = 32
SLOT_WIDTH = 23
POLL_LIMIT = 16
WAIT_LIMIT = 8

ADDRESS_CTRL = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_CAL = 0x100
ADDRESS_THR = 0x200
CAL_VALUES = [153 + 7 * index for index in range(64)]
THR_VALUES = [8 + 4 * index for index in range(32)]

# Towers of the region as (row, column, energy) by NUM_ETA, columns counted on the extended row
TOWERS = {
    20: [
        (0, 5, 700), (5, 0, 500),
        (3, 8, 400),
        (6, 2, 200), (8, 1, 25),
        (10, 9, 40),
        (12, 17, 150), (13, 18, 150), (11, 16, 70), (14, 19, 70),
        (14, 21, 1023), (15, 22, 60), (13, 23, 90),
        (17, 4, 90), (17, 10, 300),
        (20, 3, 50), (20, 7, 60), (20, 11, 70), (20, 15, 80), (20, 19, 90),
        (23, 6, 333),
    ],
    # the same towers, with those of the high-eta side four columns further left
    16: [
        (0, 5, 700), (5, 0, 500),
        (3, 8, 400),
        (6, 2, 200), (8, 1, 25),
        (10, 9, 40),
        (12, 13, 150), (13, 14, 150), (11, 12, 70), (14, 15, 70),
        (14, 17, 1023), (15, 18, 60), (13, 19, 90),
        (17, 4, 90), (17, 10, 300),
        (20, 3, 50), (20, 7, 60), (20, 11, 70), (20, 15, 80), (20, 19, 90),
        (23, 6, 333),
    ],
}

PORTS = {"input": ["clk", "pclk", "rst_n", "presetn", "tower_data", "tower_valid", "tower_first", "halo_lo_in",
                   "halo_hi_in", "psel", "penable", "pwrite", "paddr", "pwdata"],
         "output": ["cand_valid", "cand_data", "prdata", "pready", "pslverr"]}


def tie_off(netlist, target, path):
    """Copy of a netlist with one pin of one instance on a constant (0, 1) or on another pin's net."""
    match = re.match(r"^(.+)/(\w+)=(\w+)$", target)
    if not match:
        raise SystemExit("tie-off: %s is not INSTANCE/PIN=0|1|PIN" % target)
    name, pin, value = match.groups()
    text = open(netlist).read()
    start = re.search(r"^\s*\S+\s+(\\%s |%s\b)\s*\(" % (re.escape(name), re.escape(name)), text, re.M)
    if not start:
        raise SystemExit("tie-off: no instance %s in %s" % (name, netlist))
    end = text.index(";", start.end())
    statement = text[start.start():end]
    connections = dict(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", statement))
    if pin not in connections:
        raise SystemExit("tie-off: %s has no pin %s" % (name, pin))
    if value in ("0", "1"):
        net = "1'b" + value
    elif value in connections:
        net = connections[value]
    else:
        raise SystemExit("tie-off: %s has no pin %s" % (name, value))
    changed, count = re.subn(r"\.%s\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)" % pin, ".%s(%s)" % (pin, net), statement)
    if count != 1:
        raise SystemExit("tie-off: pin %s of %s found %d times" % (pin, name, count))
    with open(path, "w") as handle:
        handle.write(text[:start.start()] + changed + text[end:])
    return "%s/%s moved from %s to %s" % (name, pin, connections[pin].strip(), net.strip())


def region_grid(num_eta):
    if num_eta not in TOWERS:
        raise SystemExit("reset_xcheck: no region towers for NUM_ETA %d" % num_eta)
    grid = [[0] * (num_eta + 4) for _ in range(REGION_ROWS)]
    for row, column, energy in TOWERS[num_eta]:
        grid[row][column] = energy
    return grid


def expected_candidates(grid, num_eta, first_cycle):
    """(cycle, slot, word) of every candidate of the region, row 0 on tower_data in first_cycle."""
    expected = []
    for index in range(4, REGION_ROWS):
        for slot, (column, energy, ring, saturated) in enumerate(select_maxima(grid, index - 2, num_eta)):
            word = make_candidate(column, index - 4, energy, ring, saturated, CAL_VALUES, THR_VALUES, num_eta)
            expected.append((first_cycle + index + LATENCY, slot, word))
    return expected


def write_bench(path, top, ports, periods_ps, grid, limit_ps):
    num_eta = len(grid[0]) - 4
    width = {name: max(ports[name][1], 1) for names in PORTS.values() for name in names}
    offset = periods_ps["clk"] // 4
    lines = ["// Written by scripts/reset_xcheck.py", "`timescale 1ps/1ps", "module reset_xcheck_tb;"]
    for name in PORTS["input"]:
        range_text = "[%d:0] " % (width[name] - 1) if width[name] > 1 else ""
        lines.append("  reg %s%s = %d'd0;" % (range_text, name, width[name]))
    for name in PORTS["output"]:
        range_text = "[%d:0] " % (width[name] - 1) if width[name] > 1 else ""
        lines.append("  wire %s%s;" % (range_text, name))
    lines.append("  reg [%d:0] core_rows [0:%d];" % (width["tower_data"] - 1, REGION_ROWS - 1))
    lines.append("  reg [%d:0] halo_lo_rows [0:%d];" % (width["halo_lo_in"] - 1, REGION_ROWS - 1))
    lines.append("  reg [%d:0] halo_hi_rows [0:%d];" % (width["halo_hi_in"] - 1, REGION_ROWS - 1))
    lines.append("  int clk_cycle = 0;")
    lines.append("  int pclk_cycle = 0;")
    lines.append("  bit active_seen = 1'b0;")
    lines.append("  bit clk_done = 1'b0;")
    lines.append("  bit pclk_done = 1'b0;")
    lines.append("")
    lines.append("  // clocks at the functional periods, pclk a quarter clk period later")
    lines.append("  always #%d clk = ~clk;" % (periods_ps["clk"] // 2))
    lines.append("  initial begin")
    lines.append("    #%d;" % offset)
    lines.append("    forever #%d pclk = ~pclk;" % (periods_ps["pclk"] // 2))
    lines.append("  end")
    lines.append("")
    connections = [".%s(%s)" % (name, name) for names in PORTS.values() for name in names]
    connections += tie_inputs(ports, set(PORTS["input"]))
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  // region, halo towers in columns 0, 1 and %d, %d" % (num_eta + 2, num_eta + 3))
    lines.append("  initial begin")
    for row in range(REGION_ROWS):
        towers = grid[row]
        core = sum(energy << (10 * column) for column, energy in enumerate(towers[2:num_eta + 2]))
        lines.append("    core_rows[%d] = %d'h%x;" % (row, width["tower_data"], core))
        lines.append("    halo_lo_rows[%d] = 20'h%05x;" % (row, towers[0] | towers[1] << 10))
        lines.append("    halo_hi_rows[%d] = 20'h%05x;" % (row, towers[num_eta + 2] | towers[num_eta + 3] << 10))
    lines.append("  end")
    lines.append("")

    lines.append("  // one line a cycle, read in the middle of the cycle before its inputs change")
    lines.append("  task automatic clk_next();")
    lines.append("    if (clk_cycle > 0) @(negedge clk);")
    lines.append("    clk_cycle++;")
    lines.append("    $display(\"XCHECK clk %0d %b %b\", clk_cycle, cand_valid, cand_data);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic pclk_next();")
    lines.append("    if (pclk_cycle > 0) @(negedge pclk);")
    lines.append("    else #%d;" % offset)
    lines.append("    pclk_cycle++;")
    lines.append("    $display(\"XCHECK pclk %0d %b %b %b\", pclk_cycle, pready, pslverr, prdata);")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic pclk_idle();")
    lines.append("    pclk_next();")
    lines.append("    psel = 1'b0;")
    lines.append("    penable = 1'b0;")
    lines.append("    pwrite = 1'b0;")
    lines.append("  endtask")
    lines.append("")
    lines.append("  // setup phase, then access phases until pready")
    lines.append("  task automatic apb(input bit write, input logic [9:0] address, input logic [31:0] data,")
    lines.append("                    output logic [31:0] read_data);")
    lines.append("    int waits = 0;")
    lines.append("    int setup;")
    lines.append("    pclk_next();")
    lines.append("    setup = pclk_cycle;")
    lines.append("    psel = 1'b1;")
    lines.append("    penable = 1'b0;")
    lines.append("    pwrite = write;")
    lines.append("    paddr = address;")
    lines.append("    pwdata = write ? data : 32'd0;")
    lines.append("    pclk_next();")
    lines.append("    penable = 1'b1;")
    lines.append("    while (pready !== 1'b1 && waits < %d) begin" % WAIT_LIMIT)
    lines.append("      pclk_next();")
    lines.append("      waits++;")
    lines.append("    end")
    lines.append("    read_data = prdata;")
    lines.append("    $display(\"XCHECK apb %0d %0d %s %h %h %b %b\", setup, pclk_cycle,")
    lines.append("             write ? \"write\" : \"read\", address, write ? data : prdata, pready, pslverr);")
    lines.append("  endtask")
    lines.append("")

    lines.append("  // presetn low for %d cycles from the start, tables, enable, then STATUS until active"
                 % RESET_CYCLES)
    lines.append("  initial begin")
    lines.append("    logic [31:0] data;")
    lines.append("    int polls;")
    lines.append("    polls = 0;")
    lines.append("    repeat (%d) pclk_next();" % RESET_CYCLES)
    lines.append("    pclk_next();")
    lines.append("    presetn = 1'b1;")
    lines.append("    repeat (%d) pclk_next();" % (SYNC_DELAY - 1))
    for index, value in enumerate(CAL_VALUES):
        lines.append("    apb(1'b1, 10'h%03x, 32'd%d, data);" % (ADDRESS_CAL + 4 * index, value))
    for index, value in enumerate(THR_VALUES):
        lines.append("    apb(1'b1, 10'h%03x, 32'd%d, data);" % (ADDRESS_THR + 4 * index, value))
    lines.append("    apb(1'b1, 10'h%03x, 32'd1, data);" % ADDRESS_CTRL)
    lines.append("    do begin")
    lines.append("      apb(1'b0, 10'h%03x, 32'd0, data);" % ADDRESS_STATUS)
    lines.append("      polls++;")
    lines.append("    end while (data[0] !== 1'b1 && polls < %d);" % POLL_LIMIT)
    lines.append("    if (data[0] !== 1'b1) begin")
    lines.append("      $display(\"XCHECK fail STATUS.active not read 1 in %0d reads\", polls);")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("    $display(\"XCHECK active %0d\", pclk_cycle);")
    lines.append("    active_seen = 1'b1;")
    lines.append("    while (!clk_done) pclk_idle();")
    lines.append("    pclk_done = 1'b1;")
    lines.append("  end")
    lines.append("")

    lines.append("  // rst_n low for %d cycles from the start, then one region once active" % RESET_CYCLES)
    lines.append("  initial begin")
    lines.append("    repeat (%d) clk_next();" % RESET_CYCLES)
    lines.append("    clk_next();")
    lines.append("    rst_n = 1'b1;")
    lines.append("    while (!active_seen) clk_next();")
    lines.append("    for (int step = 0; step < %d; step++) begin" % (REGION_ROWS + IDLE_ROWS))
    lines.append("      clk_next();")
    lines.append("      if (step == 0) $display(\"XCHECK region %0d\", clk_cycle);")
    lines.append("      tower_valid = step < %d;" % REGION_ROWS)
    lines.append("      tower_first = step == 0;")
    lines.append("      tower_data = step < %d ? core_rows[step] : '0;" % REGION_ROWS)
    lines.append("      if (step >= %d && step < %d) begin" % (HALO_DELAY, REGION_ROWS + HALO_DELAY))
    lines.append("        halo_lo_in = halo_lo_rows[step - %d];" % HALO_DELAY)
    lines.append("        halo_hi_in = halo_hi_rows[step - %d];" % HALO_DELAY)
    lines.append("      end else begin")
    lines.append("        halo_lo_in = '0;")
    lines.append("        halo_hi_in = '0;")
    lines.append("      end")
    lines.append("    end")
    lines.append("    clk_next();")
    lines.append("    clk_done = 1'b1;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    wait (clk_done && pclk_done);")
    lines.append("    $display(\"XCHECK done %0d %0d\", clk_cycle, pclk_cycle);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    #%d;" % limit_ps)
    lines.append("    $display(\"XCHECK timeout %0d %0d\", clk_cycle, pclk_cycle);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def unknown(value):
    return bool(re.search(r"[^01]", value))


def breaches(cycles, rule):
    """Count and first (cycle, value) of the cycles that break rule."""
    bad = [(cycle, value) for cycle, value in cycles if not rule(value)]
    return len(bad), bad[0] if bad else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--alias", nargs="*", default=[], help="OLD:NEW master suffixes for unmodelled cells")
    parser.add_argument("--sdc", required=True, help="the kit's constraint values")
    parser.add_argument("--liberty", required=True, help="a library of the kit, for its time unit")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tie-off", help="INSTANCE/PIN=0|1|PIN: simulate a copy with that pin reconnected")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    netlist = args.netlist
    if args.tie_off:
        netlist = os.path.join(args.out, "tied_off.v")
        print("tie-off: %s, in %s" % (tie_off(args.netlist, args.tie_off, netlist), netlist))
    top, ports, instances = read_netlist(netlist)
    missing = [name for kind, names in PORTS.items() for name in names
               if name not in ports or ports[name][0] != kind]
    if missing:
        raise SystemExit("reset_xcheck: %s has no %s" % (top, ", ".join(missing)))
    num_eta = ports["tower_data"][1] // 10
    slots = ports["cand_valid"][1]
    if ports["tower_data"][1] != 10 * num_eta or ports["cand_data"][1] != SLOT_WIDTH * slots or slots != 4:
        raise SystemExit("reset_xcheck: %s has tower_data[%d], cand_valid[%d], cand_data[%d]"
                         % (top, ports["tower_data"][1], slots, ports["cand_data"][1]))
    models = read_models(args.models)
    write_aliases(instances, models, [tuple(pair.split(":")) for pair in args.alias],
                  os.path.join(args.out, "aliases.v"))

    unit = liberty_time_unit_ps(args.liberty)
    periods_ps = {name: int(round(value * unit)) for name, value in clock_periods(args.sdc, "func").items()}

    # Both resets are low from the start, so that each acts on unknown state. rst_n rises first, and the clk
    # domain then runs on an unknown CTRL.enable until the pclk reset clears it. No row is offered before
    # STATUS.active reads 1.
    resets = {"pclk": (1, 1 + RESET_CYCLES), "clk": (1, 1 + RESET_CYCLES)}
    transfers = len(CAL_VALUES) + len(THR_VALUES) + 1 + POLL_LIMIT
    limit_ps = 2 * ((2 * transfers + 2 * RESET_CYCLES) * periods_ps["pclk"]
                    + (REGION_ROWS + IDLE_ROWS) * periods_ps["clk"])

    grid = region_grid(num_eta)
    bench = os.path.join(args.out, "reset_xcheck_tb.sv")
    write_bench(bench, top, ports, periods_ps, grid, limit_ps)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([os.path.abspath(path) for path in args.models]
                               + [os.path.join(os.path.abspath(args.out), "aliases.v"),
                                  os.path.abspath(netlist), os.path.abspath(bench)]) + "\n")
    try:
        status, log, seconds = run_simulator(args.simulator, os.path.abspath(file_list), "reset_xcheck_tb",
                                             args.seed, args.out, "simulation.log")
    except OSError as error:
        raise SystemExit("reset_xcheck: the simulator did not start: %s" % error)

    # Bench lines
    failures = []
    lines = {"clk": [], "pclk": []}
    transfers_seen = []
    events = {}
    done = None
    unparsed = []
    patterns = {
        "clk": r"clk (\d+) ([01xz]{%d}) ([01xz]{%d})" % (slots, SLOT_WIDTH * slots),
        "pclk": r"pclk (\d+) ([01xz]) ([01xz]) ([01xz]{32})",
        "apb": r"apb (\d+) (\d+) (write|read) ([0-9a-fxz]{3}) ([0-9a-fxz]{8}) ([01xz]) ([01xz])",
        "event": r"(region|active) (\d+)",
        "end": r"(done|timeout) (\d+) (\d+)",
        "fail": r"fail (.+)",
    }
    for line in log.splitlines():
        if not line.startswith("XCHECK"):
            continue
        text = line[len("XCHECK "):].strip()
        found = None
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, text, re.I)
            if match:
                found = kind
                break
        if found == "clk":
            lines["clk"].append((int(match.group(1)), match.group(2).lower(), match.group(3).lower()))
        elif found == "pclk":
            lines["pclk"].append((int(match.group(1)), match.group(2).lower(), match.group(3).lower(),
                                  match.group(4).lower()))
        elif found == "apb":
            transfers_seen.append((int(match.group(1)), int(match.group(2)), match.group(3),
                                   match.group(4).lower(), match.group(5).lower(), match.group(6), match.group(7)))
        elif found == "event":
            events[match.group(1)] = int(match.group(2))
        elif found == "end":
            if match.group(1) == "done":
                done = (int(match.group(2)), int(match.group(3)))
            else:
                failures.append("bench timed out at clk cycle %s, pclk cycle %s" % (match.group(2), match.group(3)))
        elif found == "fail":
            failures.append("bench: " + match.group(1))
        else:
            unparsed.append(line)
    if status != 0 or done is None:
        failures.append("simulator exit %s%s, see %s" % (status, "" if done else ", bench did not finish",
                                                        os.path.join(args.out, "simulation.log")))
    if unparsed:
        failures.append("%d unparsed bench lines, the first: %s" % (len(unparsed), unparsed[0][:100]))
    for clock in ("clk", "pclk"):
        numbers = [item[0] for item in lines[clock]]
        if numbers != list(range(1, len(numbers) + 1)) or (done and len(numbers) != done[clock == "pclk"]):
            failures.append("%s cycles read out of order or missing (%d lines)" % (clock, len(numbers)))
    clk_end = len(lines["clk"])
    pclk_end = len(lines["pclk"])

    print("netlist %s, %d instances, periods clk %d ps pclk %d ps, simulated in %.0f s"
          % (netlist, len(instances), periods_ps["clk"], periods_ps["pclk"], seconds))
    print("resets: presetn low in pclk cycles %d to %d, rst_n low in clk cycles %d to %d, %d cycles each"
          % (resets["pclk"][0], resets["pclk"][1] - 1, resets["clk"][0], resets["clk"][1] - 1, RESET_CYCLES))

    # Transfers: every write acknowledged without error
    writes = [item for item in transfers_seen if item[2] == "write"]
    refused = [item for item in transfers_seen if item[5] != "1" or item[6] != "0"]
    if transfers_seen:
        print("apb: %d writes (CAL, THR, CTRL) and %d STATUS reads in pclk cycles %d to %d, the first setup in "
              "cycle %d (b + %d)" % (len(writes), len(transfers_seen) - len(writes), transfers_seen[0][0],
                                     transfers_seen[-1][1], transfers_seen[0][0],
                                     transfers_seen[0][0] - resets["pclk"][1]))
    if len(writes) != len(CAL_VALUES) + len(THR_VALUES) + 1:
        failures.append("%d of %d writes seen" % (len(writes), len(CAL_VALUES) + len(THR_VALUES) + 1))
    if refused:
        _, cycle, kind, address, data, ready, error = refused[0]
        failures.append("%d transfers not acknowledged cleanly, the first a %s of 0x%s ending in pclk cycle %d "
                        "with pready %s pslverr %s" % (len(refused), kind, address, cycle, ready, error))
    if "active" in events:
        print("enable: STATUS.active read 1 in pclk cycle %d" % events["active"])
    else:
        failures.append("STATUS.active never read 1")

    # Control outputs: reset value in reset, known from the release on
    clk_lines = [(cycle, valid) for cycle, valid, _ in lines["clk"]]
    pclk_ready = [(item[0], item[1]) for item in lines["pclk"]]
    pclk_error = [(item[0], item[2]) for item in lines["pclk"]]
    pclk_data = [(item[0], item[3]) for item in lines["pclk"]]
    checks = [
        ("cand_valid", "clk", clk_lines, SYNC_DELAY + 1, lambda value: value == "0" * slots, "0",
         lambda value: not unknown(value), "known"),
        ("pready", "pclk", pclk_ready, SYNC_DELAY, lambda value: value == "0", "0",
         lambda value: value == "1", "1"),
        ("pslverr", "pclk", pclk_error, SYNC_DELAY + 1, lambda value: value == "0", "0",
         lambda value: not unknown(value), "known"),
        ("prdata", "pclk", pclk_data, SYNC_DELAY + 1, lambda value: value == "0" * 32, "0",
         lambda value: not unknown(value), "known"),
    ]
    for name, clock, cycles, after, in_reset, reset_text, released, released_text in checks:
        low, high = resets[clock]
        reset_from, release_from = low + after, high + SYNC_DELAY
        end = clk_end if clock == "clk" else pclk_end
        faults = []
        windows = (([item for item in cycles if reset_from <= item[0] < release_from], in_reset, "in reset"),
                   ([item for item in cycles if item[0] >= release_from], released, "after release"))
        for window, rule, where in windows:
            count, first = breaches(window, rule)
            if count:
                faults.append("%s in %s cycle %d, %d of %d cycles %s"
                              % (first[1], clock, first[0], count, len(window), where))
        if end < release_from:
            faults.append("run ended in cycle %d" % end)
        print("%s: %s, %s in cycles %d (a + %d) to %d, %s in cycles %d (b + %d) to %d, %s"
              % (name, clock, reset_text, reset_from, after, release_from - 1, released_text, release_from,
                 SYNC_DELAY, end, "pass" if not faults else "FAIL " + "; ".join(faults)))
        failures += ["%s: %s" % (name, fault) for fault in faults]

    # Candidates: data known in every valid slot, and as the reference model has them
    seen = []
    data_unknown = []
    release_from = resets["clk"][1] + SYNC_DELAY
    for cycle, valid, data in lines["clk"]:
        if cycle < release_from:
            continue
        for slot in range(slots):
            if valid[slots - 1 - slot] != "1":
                continue
            word = data[len(data) - SLOT_WIDTH * (slot + 1):len(data) - SLOT_WIDTH * slot]
            if unknown(word):
                data_unknown.append((cycle, slot, word))
            else:
                seen.append((cycle, slot, int(word, 2)))
    print("cand_data: clk, known in %d of %d valid slots from cycle %d, %s"
          % (len(seen), len(seen) + len(data_unknown), release_from,
             "FAIL slot %d in cycle %d is %s" % (data_unknown[0][1], data_unknown[0][0], data_unknown[0][2])
             if data_unknown else "pass"))
    if data_unknown:
        failures.append("cand_data: %d valid slots unknown, the first slot %d in clk cycle %d"
                        % (len(data_unknown), data_unknown[0][1], data_unknown[0][0]))
    if "region" in events:
        expected = expected_candidates(grid, num_eta, events["region"])
        isolated = sum(unpack_candidate(word)[3] for _, _, word in seen)
        missing_words = sorted(set(expected) - set(seen))
        extra_words = sorted(set(seen) - set(expected))
        print("region: row 0 in clk cycle %d, row %d in %d, %d idle rows after it"
              % (events["region"], REGION_ROWS - 1, events["region"] + REGION_ROWS - 1, IDLE_ROWS))
        print("candidates: %d seen in clk cycles %s, %d isolated, %d expected from the reference model, %s"
              % (len(seen), " ".join(sorted({str(cycle) for cycle, _, _ in seen}, key=int)) or "none", isolated,
                 len(expected), "pass" if seen and not missing_words and not extra_words else "FAIL"))
        if missing_words:
            failures.append("%d expected candidates not seen, the first 0x%06x in slot %d in clk cycle %d"
                            % ((len(missing_words),) + missing_words[0][::-1]))
        if extra_words:
            failures.append("%d candidates not expected, the first 0x%06x in slot %d in clk cycle %d"
                            % ((len(extra_words),) + extra_words[0][::-1]))
        if not seen:
            failures.append("no cand_valid bit was ever 1")
        if expected and expected[-1][0] > clk_end:
            failures.append("run ended in clk cycle %d, before the last candidate's cycle %d"
                            % (clk_end, expected[-1][0]))
    else:
        failures.append("no region was streamed")

    print("reset_xcheck: took %.0f s" % (time.time() - start))
    if failures:
        for item in failures:
            print("FAIL " + item)
        print("reset_xcheck: %d failures" % len(failures))
        return 1
    print("reset_xcheck: pass, %d candidates" % len(seen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
