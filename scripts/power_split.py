#!/usr/bin/env python3
"""Workload power of an IHP level split into tables, the copies' own logic, clock tree and the rest."""
import argparse
import json
import re
import sys

# Groups by instance name, checked in this order
GROUPS = [
    ("table entries and their gates", re.compile(r"^u_tables\.(g_copy\[\d\]\.u_copy\.)?g_(cal|thr)\[\d+\]\.")),
    ("read voters", re.compile(r"^u_tables\.g_(cal|thr)\[\d+\]\.u_vote\.")),
    ("copy logic: scrubber, decodes, injection, CTRL", re.compile(r"^u_tables\.g_copy\[\d\]\.u_copy\.")),
    ("clock tree", re.compile(r"^(clkbuf|clkload)")),
]
REST = "the rest"
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"power_split.py: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            total_mw = json.load(handle)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power figure in {args.report}: {error}")

    sums = {name: 0.0 for name, _ in GROUPS}
    sums[REST] = 0.0
    counts = dict.fromkeys(sums, 0)
    try:
        with open(args.power) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"{args.power} has no instance, cell and total_w columns")
            column = header.index("total_w")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"{args.power}:{number}: {len(fields)} fields, {len(header)} expected")
                try:
                    watts = float(fields[column])
                except ValueError:
                    fail(f"{args.power}:{number}: no number in total_w")
                group = next((name for name, pattern in GROUPS if pattern.match(fields[0])), REST)
                sums[group] += watts * 1e3
                counts[group] += 1
    except OSError as error:
        fail(f"cannot read {args.power}: {error}")

    summed = sum(sums.values())
    if summed <= 0 or abs(summed - total_mw) > TOLERANCE * total_mw:
        fail(f"the instances sum to {summed:.3f} mW, sign-off's figure is {total_mw:.3f} mW")
    print(f"{'group':48s} {'cells':>7s} {'mW':>8s} {'share':>7s}")
    for name, value in sums.items():
        print(f"{name:48s} {counts[name]:7d} {value:8.3f} {100 * value / summed:6.1f} %")
    print(f"{'total':48s} {sum(counts.values()):7d} {summed:8.3f} (sign-off {total_mw:.3f})")


if __name__ == "__main__":
    main()
