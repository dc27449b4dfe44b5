#!/usr/bin/env python3
"""Port slacks of the timing views against sign-off's at the same corner."""
import argparse
import os
import sys

# (label, ports, direction, check, corners)
ARCS = [
    ("tower_data setup", "tower_data", "input", "max", ("slow",)),
    ("halo_hi_in setup", "halo_hi_in", "input", "max", ("slow",)),
    ("halo_hi_out clock to output, setup", "halo_hi_out", "output", "max", ("slow",)),
    ("cand_data clock to output, setup", "cand_data", "output", "max", ("slow",)),
    ("cand_data fastest clock to output, hold", "cand_data", "output", "min", ("fast",)),
    ("halo_*_out fastest clock to output, hold", "halo_", "output", "min", ("fast",)),
]


def read_session(path):
    references, ports = {}, {}
    if not os.path.exists(path):
        sys.exit("compare: no %s" % path)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] == "port":
            ports[fields[1]] = (fields[2], number(fields[3]), number(fields[4]))
        else:
            sys.exit("compare: unparsed line in %s: %s" % (path, line.strip()))
    if not ports:
        sys.exit("compare: no ports in %s" % path)
    return references, ports


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_signoff(path):
    """Worst setup and hold slack of each port, as endpoint or startpoint."""
    if not os.path.exists(path):
        sys.exit("compare: no sign-off timing facts %s" % path)
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, slack, end, start = fields[1], float(fields[-3]), fields[-2], fields[-1]
        for name in (end, start):
            if "/" not in name:
                key = (name, side)
                slacks[key] = min(slack, slacks.get(key, slack))
    if not slacks:
        sys.exit("compare: no port slacks in %s" % path)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the block and view sessions")
    parser.add_argument("--signoff", required=True, help="sign-off's timing/func folder")
    parser.add_argument("--corners", nargs="+", required=True, help="CORNER:SIGNOFF_CORNER")
    parser.add_argument("--limit-ns", type=float, required=True)
    parser.add_argument("--unit", choices=("ps", "ns"), default="ns")
    args = parser.parse_args()

    scale, digits = (1000.0, 1) if args.unit == "ps" else (1.0, 3)
    show = lambda value: "%.*f" % (digits, value * scale)
    rows, spread, failed = [], [], False
    for pair in args.corners:
        corner, signoff_corner = pair.split(":")
        references, block = read_session(os.path.join(args.dir, "block_%s.tsv" % corner))
        _, view = read_session(os.path.join(args.dir, "view_%s.tsv" % corner))
        signoff = read_signoff(os.path.join(args.signoff, signoff_corner, "sta.tsv"))
        late, early = references["clk"][1], references["clk"][2]

        # The reference register's late arrival counts in setup checks and its
        # early one in hold checks; the view's budgets count from the clk port
        def view_slack(port, check):
            direction, setup, hold = view[port]
            raw = setup if check == "max" else hold
            if raw is None:
                return None
            shift = late if check == "max" else -early
            return raw - shift if direction == "input" else raw + shift

        worst = {}
        for label, prefix, direction, check, corners in ARCS:
            members = [port for port, fields in block.items()
                       if port.startswith(prefix) and fields[0] == direction and (port, check) in signoff]
            if not members:
                sys.exit("compare: no %s ports with a sign-off slack at %s" % (prefix, corner))
            differences = []
            for port in members:
                value = view_slack(port, check)
                if value is None:
                    sys.exit("compare: the %s view has no %s slack on %s" % (corner, check, port))
                differences.append((value - signoff[(port, check)], port))
                # Our own session of the block must give sign-off's figure
                mine = block[port][1 if check == "max" else 2]
                if mine is None or abs(mine - signoff[(port, check)]) > 1e-4:
                    sys.exit("compare: the block session gives %s on %s at %s, sign-off %s" %
                             (mine, port, corner, signoff[(port, check)]))
            largest = max(differences, key=lambda item: abs(item[0]))
            spread.append((label, corner, len(members), largest[0], largest[1]))
            if corner in corners:
                port = min(members, key=lambda name: signoff[(name, check)])
                value = view_slack(port, check)
                rows.append((label, port, corner, signoff[(port, check)], value, value - signoff[(port, check)]))
        print("compare: %s reference %s, late %s, early %s %s" %
              (corner, references["clk"][0], show(late), show(early), args.unit))

    print("\n| Arc | Port | Corner | Sign-off slack | View slack | Difference |")
    print("|---|---|---|---|---|---|")
    for label, port, corner, reference, value, difference in rows:
        print("| %s | %s | %s | %s | %s | %s |" % (label, port, corner, show(reference), show(value), show(difference)))
        failed |= abs(difference) > args.limit_ns

    print("\nLargest difference over every port of the group (%s):" % args.unit)
    for label, corner, count, difference, port in spread:
        over = abs(difference) > args.limit_ns
        failed |= over
        print("  %s, %s: %d ports, %s on %s%s" % (label, corner, count, show(difference), port,
                                                 ", over the limit" if over else ""))

    print("\ncompare: %s, limit %s %s" % ("FAIL" if failed else "pass", show(args.limit_ns), args.unit))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
