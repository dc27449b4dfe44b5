#!/usr/bin/env python3
"""Start a netlist from unknown state, reset it and hold its control outputs to known values."""
import argparse
import os
import re
import sys
import time

from scan_shift import (clock_periods, liberty_time_unit_ps, read_models, read_netlist, run_simulator,
                        tie_inputs, write_aliases)

# Minimum reset of the specification, in cycles of each reset's own clock
RESET_CYCLES = 4
RUN_PCLK_CYCLES = 64
CONTROL_OUTPUTS = {"clk": ["cand_valid"], "pclk": ["pready", "pslverr"]}
RESETS = {"clk": "rst_n", "pclk": "presetn"}


def write_bench(path, top, ports, periods_ps, cycles):
    offset = periods_ps["clk"] // 4
    lines = ["// Written by scripts/reset_xcheck.py", "`timescale 1ps/1ps", "module reset_xcheck_tb;"]
    lines.append("  reg clk = 1'b0;")
    lines.append("  reg pclk = 1'b0;")
    lines.append("  reg rst_n = 1'b0;")
    lines.append("  reg presetn = 1'b0;")
    for clock, outputs in CONTROL_OUTPUTS.items():
        for name in outputs:
            width = ports[name][1]
            lines.append("  wire %s%s;" % ("[%d:0] " % (width - 1) if width else "", name))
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
    connections = [".clk(clk)", ".pclk(pclk)", ".rst_n(rst_n)", ".presetn(presetn)"]
    connections += [".%s(%s)" % (name, name) for outputs in CONTROL_OUTPUTS.values() for name in outputs]
    connections += tie_inputs(ports, {"clk", "pclk", "rst_n", "presetn"})
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    " + item for item in connections))
    lines.append("  );")
    for clock, outputs in CONTROL_OUTPUTS.items():
        lines.append("")
        lines.append("  // %s held low for %d %s cycles, then released; outputs read at each falling edge"
                     % (RESETS[clock], RESET_CYCLES, clock))
        lines.append("  initial begin")
        lines.append("    for (int cycle = 1; cycle <= %d; cycle++) begin" % cycles[clock])
        lines.append("      @(negedge %s);" % clock)
        lines.append("      $display(\"XCHECK %s %%0d %%0t %s\", cycle, $realtime, %s);"
                     % (clock, " ".join(["%b"] * len(outputs)), ", ".join(outputs)))
        lines.append("      if (cycle == %d)" % RESET_CYCLES)
        lines.append("        %s = 1'b1;" % RESETS[clock])
        lines.append("    end")
        lines.append("    %s_done = 1'b1;" % clock)
        lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    wait (clk_done && pclk_done);")
    lines.append("    $display(\"XCHECK done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--alias", nargs="*", default=[], help="OLD:NEW master suffixes for unmodelled cells")
    parser.add_argument("--sdc", required=True, help="the kit's constraint values")
    parser.add_argument("--liberty", required=True, help="a library of the kit, for its time unit")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    top, ports, instances = read_netlist(args.netlist)
    missing = [name for names in CONTROL_OUTPUTS.values() for name in names if name not in ports]
    missing += [name for name in RESETS.values() if name not in ports]
    if missing:
        raise SystemExit("reset_xcheck: %s has no port %s" % (top, ", ".join(missing)))
    models = read_models(args.models)
    write_aliases(instances, models, [tuple(pair.split(":")) for pair in args.alias],
                  os.path.join(args.out, "aliases.v"))

    unit = liberty_time_unit_ps(args.liberty)
    periods_ps = {name: int(round(value * unit)) for name, value in clock_periods(args.sdc, "func").items()}
    ratio = periods_ps["pclk"] / periods_ps["clk"]
    cycles = {"pclk": RUN_PCLK_CYCLES, "clk": int(RUN_PCLK_CYCLES * ratio)}
    bench = os.path.join(args.out, "reset_xcheck_tb.sv")
    write_bench(bench, top, ports, periods_ps, cycles)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([os.path.abspath(path) for path in args.models]
                               + [os.path.join(os.path.abspath(args.out), "aliases.v"),
                                  os.path.abspath(args.netlist), os.path.abspath(bench)]) + "\n")
    status, log, seconds = run_simulator(args.simulator, os.path.abspath(file_list), "reset_xcheck_tb", args.seed,
                                         args.out, "simulation.log")

    # First unknown of each output from the end of the minimum reset on
    failures = []
    seen = {clock: 0 for clock in CONTROL_OUTPUTS}
    first_known = {}
    first_unknown = {}
    finished = False
    for line in log.splitlines():
        match = re.match(r"^XCHECK (clk|pclk) (\d+) (\d+) (.*)$", line)
        if line.strip() == "XCHECK done":
            finished = True
            continue
        if not match:
            continue
        clock, cycle, moment = match.group(1), int(match.group(2)), int(match.group(3))
        values = match.group(4).split()
        seen[clock] += 1
        for name, value in zip(CONTROL_OUTPUTS[clock], values):
            unknown = bool(re.search(r"[xz]", value.lower()))
            if not unknown:
                first_known.setdefault(name, cycle)
            if unknown and cycle >= RESET_CYCLES and name not in first_unknown:
                first_unknown[name] = (cycle, moment, value)
    if status != 0 or not finished:
        failures.append("simulator exit %s%s, see %s" % (status, "" if finished else ", bench did not finish",
                                                        os.path.join(args.out, "simulation.log")))
    for clock in CONTROL_OUTPUTS:
        if seen[clock] != cycles[clock]:
            failures.append("%d of %d %s cycles read" % (seen[clock], cycles[clock], clock))

    print("netlist %s, %d instances, periods clk %d ps pclk %d ps, resets low for %d cycles, simulated in %.0f s"
          % (args.netlist, len(instances), periods_ps["clk"], periods_ps["pclk"], RESET_CYCLES, seconds))
    for clock, names in CONTROL_OUTPUTS.items():
        for name in names:
            known = first_known.get(name)
            if name in first_unknown:
                cycle, moment, value = first_unknown[name]
                text = "FAIL first unknown %s = %s at %s cycle %d (%d ps)" % (name, value, clock, cycle, moment)
                failures.append(text[5:])
            else:
                text = "pass"
            print("%s: %s, %s, checked from cycle %d to %d, %s"
                  % (name, clock, "known from cycle %d" % known if known else "never known", RESET_CYCLES,
                     cycles[clock], text))
    print("reset_xcheck: took %.0f s" % (time.time() - start))
    if failures:
        for item in failures:
            print("FAIL " + item)
        print("reset_xcheck: %d failures" % len(failures))
        return 1
    print("reset_xcheck: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
