#!/usr/bin/env python3
"""Scan chain description of the hand-off: ports, clock, length, polarity and registers of each chain in order."""
import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")
SHIFT = re.compile(r"^chain (\d+): (\S+), (\d+) flops, expected latency (\d+) (true|inverted), "
                   r"observed (\d+) (true|inverted), pass$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt")
    parser.add_argument("--order", required=True, help="the flow's scan_order.txt")
    parser.add_argument("--shift", required=True, help="report of the scan shift check on the final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = []
    for line in open(args.chains):
        match = CHAIN.match(line.strip())
        if not match:
            sys.exit("scan: unparsed line in %s: %s" % (args.chains, line.strip()))
        chains.append(match.groups())
    if not chains:
        sys.exit("scan: no chains in %s" % args.chains)

    # Every register in shift order, which must agree with the chain list
    orders = {}
    for line in open(args.order):
        match = re.match(r"^(\d+) (\d+) (\S+)$", line.strip())
        if not match:
            sys.exit("scan: unparsed line in %s: %s" % (args.order, line.strip()))
        index, position, name = match.groups()
        orders.setdefault(index, []).append(name)
        if int(position) != len(orders[index]) - 1:
            sys.exit("scan: %s lists chain %s out of order at %s" % (args.order, index, position))
    for index, clock, length, first, last in chains:
        order = orders.get(index, [])
        if len(order) != int(length) or order[0] != first or order[-1] != last:
            sys.exit("scan: chain %s in %s does not match its list entry" % (index, args.order))
    if len(orders) != len(chains):
        sys.exit("scan: %s has %d chains, the list %d" % (args.order, len(orders), len(chains)))

    # Shift results: each chain passed, with the flow's clock and length
    shifted = {}
    report = open(args.shift).read()
    if not re.search(r"^scan_shift: pass, %d chains$" % len(chains), report, re.M):
        sys.exit("scan: %s does not report a pass of %d chains" % (args.shift, len(chains)))
    for line in report.splitlines():
        match = SHIFT.match(line.strip())
        if match:
            shifted[match.group(1)] = match.groups()

    # Scan ports of the netlist
    header = open(args.netlist).read().split(";", 1)[1][:200000]
    widths = {}
    for direction, msb, name in re.findall(r"\b(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", header):
        widths[name] = (direction, int(msb) + 1)
    if widths.get("scan_in") != ("input", len(chains)) or widths.get("scan_out") != ("output", len(chains)):
        sys.exit("scan: the netlist's scan ports %s do not fit %d chains" % (widths, len(chains)))

    rows = []
    for index, clock, length, first, last in chains:
        if index not in shifted:
            sys.exit("scan: chain %s has no shift result in %s" % (index, args.shift))
        _, shift_clock, flops, _, _, observed, polarity = shifted[index]
        if shift_clock != clock or flops != length or observed != length:
            sys.exit("scan: chain %s is %s %s in the flow and %s %s (%s cycles) in the shift check" %
                     (index, clock, length, shift_clock, flops, observed))
        rows.append(("scan_in[%s]" % index, "scan_out[%s]" % index, clock, length, polarity, first, last))

    heads = ("scan_in", "scan_out", "clock", "length", "scan_out data", "first register", "last register")
    sizes = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    lines = ["# %s" % args.title,
             "# A chain shifts from scan_in through its first register to its last one and out at scan_out, one",
             "# register a cycle of its clock, with scan_mode and scan_en at 1. After length cycles scan_out shows",
             "# the data given at scan_in, true or inverted.",
             ""]
    for row in [heads] + rows:
        lines.append("  ".join(value.ljust(size) for value, size in zip(row, sizes)).rstrip())
    lines += ["", "# Registers of each chain from scan_in to scan_out: chain, position, register", ""]
    for index, _, _, _, _ in chains:
        lines += ["%s %d %s" % (index, position, name) for position, name in enumerate(orders[index])]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("scan: %s, %d chains" % (args.out, len(rows)))


if __name__ == "__main__":
    main()
