#!/usr/bin/env python3
"""Scan chain hops classed by the clock structure of their two flops, with hold slack, clock paths and hold buffers."""
import argparse
import json
import os
import re
import sys

CHAIN = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")

CLASSES = [
    ("same leaf", "same leaf"),
    ("same gate", "same gate, other leaf"),
    ("ungated", "both ungated, other leaf"),
    ("mixed", "different gates, or gated and ungated"),
    ("port", "scan_in or scan_out port"),
]
PS = 1e12


def fail(message):
    sys.exit("scan_hops: " + message)


def read_trace(path):
    if not os.path.isfile(path):
        fail("no trace %s" % path)
    flops, hops, holds = {}, {}, {}
    end = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if end is not None:
                fail("%s:%d: line after the end line" % (path, number))
            fields = line.split("\t")
            kind = fields[0]
            if kind == "flop" and len(fields) == 5:
                _, name, master, leaf, gate = fields
                flops[name] = {"master": master, "leaf": leaf, "gate": gate}
            elif kind == "hop" and len(fields) == 5:
                _, endpoint, launch_kind, launch, cells = fields
                if launch_kind not in ("register", "port") or endpoint in hops:
                    fail("%s:%d: unparsed hop: %s" % (path, number, line))
                hops[endpoint] = {"kind": launch_kind, "launch": launch, "cells": cells.split()}
            elif kind == "hold" and len(fields) == 3:
                holds[fields[1]] = fields[2]
            elif kind == "end" and len(fields) == 4 and all(field.isdigit() for field in fields[1:]):
                end = tuple(int(field) for field in fields[1:])
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line))
    if end is None:
        fail("%s has no end line; the trace is cut short" % path)
    if end != (len(flops), len(hops), len(holds)):
        fail("%s counts %s flops, hops and hold buffers in its end line but holds %s" %
             (path, end, (len(flops), len(hops), len(holds))))
    return flops, hops, holds


def read_paths(path, scan_in_pin, scan_out_pin):
    if not os.path.isfile(path):
        fail("no paths %s" % path)
    try:
        with open(path) as source:
            checks = json.load(source)["checks"]
    except (ValueError, KeyError, TypeError) as error:
        fail("%s does not parse: %s" % (path, error))
    paths = {}
    for check in checks:
        try:
            endpoint, startpoint = check["endpoint"], check["startpoint"]
            if check["path_type"] != "min":
                fail("%s: %s is a %s path" % (path, endpoint, check["path_type"]))
            if endpoint.endswith("/" + scan_in_pin):
                endpoint = endpoint[:-len(scan_in_pin) - 1]
            elif not SCAN_OUT.match(endpoint):
                fail("%s: %s is no scan endpoint" % (path, endpoint))
            if startpoint.endswith("/" + scan_out_pin):
                startpoint = startpoint[:-len(scan_out_pin) - 1]
            elif not SCAN_IN.match(startpoint):
                fail("%s: %s into %s is no scan start" % (path, startpoint, endpoint))
            entry = {
                "launch": startpoint,
                "slack": float(check["slack"]) * PS,
                "crpr": float(check["crpr"]) * PS,
                "source": [(point["pin"], float(point["arrival"]) * PS) for point in check.get("source_clock_path", [])],
                "target": [(point["pin"], float(point["arrival"]) * PS) for point in check.get("target_clock_path", [])],
                "clock": check["target_clock"],
            }
        except (KeyError, TypeError, ValueError) as error:
            fail("%s: entry for %s does not parse: %r" % (path, check.get("endpoint", "?"), error))
        if endpoint in paths:
            fail("%s holds %s twice" % (path, endpoint))
        paths[endpoint] = entry
    return paths


def clock_split(entry, launch, capture, path):
    """Index of the last pin that both clock paths share, checked to end at the two flops."""
    source, target = entry["source"], entry["target"]
    if not source or not target:
        fail("%s: no clock paths for the hop %s to %s" % (path, launch, capture))
    if not source[-1][0].startswith(launch + "/") or not target[-1][0].startswith(capture + "/"):
        fail("%s: the clock paths of %s to %s end at %s and %s" % (path, launch, capture, source[-1][0], target[-1][0]))
    common = -1
    for (source_pin, _), (target_pin, _) in zip(source, target):
        if source_pin != target_pin:
            break
        common += 1
    if common < 0:
        fail("%s: the clock paths of %s to %s share no pin" % (path, launch, capture))
    return common


def read_locations(path):
    """Cell origins of a DEF in microns, by plain instance name."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        fail("%s has no units or components" % path)
    scale = float(units.group(1))
    locations = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)",
                                 text[start:end], re.M | re.S):
        locations[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    if not locations:
        fail("no placed components in %s" % path)
    return locations


def mean(values):
    return sum(values) / len(values) if values else None


def number(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, round(value, digits) + 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the traces and min paths")
    parser.add_argument("--chains", required=True, help="the flow's scan_chains.txt")
    parser.add_argument("--timing-stage", required=True)
    parser.add_argument("--buffer-stages", nargs="+", required=True)
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--scan-out-pin", default="QN")
    parser.add_argument("--hold-margin", type=float, required=True, help="hold margin of the repair stages in ps")
    parser.add_argument("--title", required=True)
    parser.add_argument("--def", dest="def_path", help="a DEF of the layout, for the length of the hops")
    args = parser.parse_args()

    flops, hops, timing_holds = read_trace(os.path.join(args.dir, args.timing_stage + ".trace.tsv"))
    derated = read_paths(os.path.join(args.dir, args.timing_stage + ".derated.json"), args.scan_in_pin, args.scan_out_pin)
    nominal = read_paths(os.path.join(args.dir, args.timing_stage + ".nominal.json"), args.scan_in_pin, args.scan_out_pin)
    stages = []
    for stage in args.buffer_stages:
        _, stage_hops, holds = read_trace(os.path.join(args.dir, stage + ".trace.tsv"))
        if set(stage_hops) != set(hops):
            missing = sorted(set(hops) ^ set(stage_hops))
            fail("%s has other scan endpoints than %s, for one %s" % (stage, args.timing_stage, missing[0]))
        for endpoint, hop in stage_hops.items():
            if hop["launch"] != hops[endpoint]["launch"]:
                fail("%s launches %s from %s, %s from %s" % (stage, endpoint, hop["launch"], args.timing_stage,
                                                             hops[endpoint]["launch"]))
        stages.append((stage, stage_hops, holds))

    # Every scan endpoint timed exactly once, from its traced launch
    for name, paths in (("derated", derated), ("nominal", nominal)):
        if set(paths) != set(hops):
            missing = sorted(set(hops) - set(paths)) or sorted(set(paths) - set(hops))
            fail("the %s paths and the trace differ in %d endpoints, for one %s" %
                 (name, len(set(paths) ^ set(hops)), missing[0]))
        for endpoint, entry in paths.items():
            if entry["launch"] != hops[endpoint]["launch"]:
                fail("the %s path into %s starts at %s, the trace at %s" %
                     (name, endpoint, entry["launch"], hops[endpoint]["launch"]))

    # Chains walked from scan_in to scan_out, as the stitch stage recorded them
    following = {}
    for endpoint, hop in hops.items():
        if hop["launch"] in following:
            fail("%s launches both %s and %s" % (hop["launch"], following[hop["launch"]], endpoint))
        following[hop["launch"]] = endpoint
    position = {}
    if not os.path.isfile(args.chains):
        fail("no chain list %s" % args.chains)
    chain_count = 0
    for line in open(args.chains):
        match = CHAIN.match(line.strip())
        if not match:
            fail("unparsed line in %s: %s" % (args.chains, line.strip()))
        index, clock, length, first, last = match.groups()
        walked = []
        node = "scan_in[%s]" % index
        while node in following and not SCAN_OUT.match(node):
            node = following[node]
            walked.append(node)
            position[node] = (int(index), len(walked))
        if node != "scan_out[%s]" % index:
            fail("chain %s from scan_in[%s] ends at %s" % (index, index, node))
        walked.pop()
        if len(walked) != int(length) or walked[0] != first or walked[-1] != last:
            fail("chain %s walks %d flops from %s to %s, the chain list %s from %s to %s" %
                 (index, len(walked), walked[0], walked[-1], length, first, last))
        chain_count += 1
    if len(position) != len(hops):
        fail("%d of %d scan endpoints lie on no chain of %s" % (len(hops) - len(position), len(hops), args.chains))

    # Hold buffers that each stage put on each hop
    on_hops = {}
    previous = set(timing_holds)
    for stage, stage_hops, holds in stages:
        new = set(holds) - previous
        on_hops[stage] = {endpoint: [cell for cell in hop["cells"] if cell in new] for endpoint, hop in stage_hops.items()}
        previous = set(holds)

    # Late clock arrival of every flop at nominal delay, from the path that it captures
    late_arrival = {}
    for endpoint in hops:
        if endpoint in flops:
            target = nominal[endpoint]["target"]
            if not target or not target[-1][0].startswith(endpoint + "/"):
                fail("the nominal path into %s has no clock path to it" % endpoint)
            late_arrival[endpoint] = target[-1][1]

    rows = []
    for endpoint in sorted(hops, key=lambda name: position[name]):
        hop = hops[endpoint]
        launch = hop["launch"]
        row = {"chain": position[endpoint][0], "position": position[endpoint][1], "launch": launch,
               "capture": endpoint, "slack": derated[endpoint]["slack"], "clock": derated[endpoint]["clock"],
               "holds": [len(on_hops[stage][endpoint]) for stage, _, _ in stages],
               "cells": hops[endpoint]["cells"] if not stages else stages[-1][1][endpoint]["cells"]}
        if hop["kind"] == "port" or endpoint not in flops:
            row["class"] = "port"
            rows.append(row)
            continue
        if launch not in flops:
            fail("%s launches %s but is no scan flop" % (launch, endpoint))
        source, target = flops[launch], flops[endpoint]
        if source["leaf"] == target["leaf"]:
            row["class"] = "same leaf"
        elif source["gate"] == target["gate"] != "none":
            row["class"] = "same gate"
        elif source["gate"] == target["gate"] == "none":
            row["class"] = "ungated"
        else:
            row["class"] = "mixed"
        timed = derated[endpoint]
        plain = nominal[endpoint]
        common = clock_split(timed, launch, endpoint, "derated paths")
        if [pin for pin, _ in plain["source"]] != [pin for pin, _ in timed["source"]] or \
           [pin for pin, _ in plain["target"]] != [pin for pin, _ in timed["target"]]:
            fail("the nominal and derated clock paths of %s to %s differ" % (launch, endpoint))
        launch_timed = timed["source"][-1][1] - timed["source"][common][1]
        capture_timed = timed["target"][-1][1] - timed["target"][common][1]
        launch_plain = plain["source"][-1][1] - plain["source"][common][1]
        capture_plain = plain["target"][-1][1] - plain["target"][common][1]
        row.update({
            "launch_leaf": source["leaf"], "capture_leaf": target["leaf"],
            "launch_gate": source["gate"], "capture_gate": target["gate"],
            "common": timed["source"][common][0],
            "launch_unshared": launch_plain, "capture_unshared": capture_plain,
            "unshared": launch_plain + capture_plain,
            "derate_cost": (capture_timed - capture_plain) + (launch_plain - launch_timed),
            "crpr": -timed["crpr"],
            "skew": late_arrival[endpoint] - late_arrival[launch],
            "spread": capture_plain - launch_plain - (late_arrival[endpoint] - late_arrival[launch]),
            "launch_clock": plain["source"][-1][1], "capture_clock": plain["target"][-1][1],
        })
        rows.append(row)

    # Per-hop table
    stage_names = [stage for stage, _, _ in stages]
    heads = ["chain", "position", "launch", "capture", "class", "clock", "launch_leaf", "capture_leaf", "launch_gate",
             "capture_gate", "hold_slack_ps", "common_pin", "launch_unshared_ps", "capture_unshared_ps", "unshared_ps",
             "derate_cost_ps", "crpr_ps", "skew_ps", "spread_ps", "launch_clock_ps", "capture_clock_ps"] + \
            ["hold_new_%s" % stage for stage in stage_names] + \
            ["cells_%s" % (stage_names[-1] if stage_names else args.timing_stage)]
    with open(os.path.join(args.dir, "hops.tsv"), "w") as out:
        out.write("# Scan hops of %s, written by scripts/scan_hops.py; times in ps at the fast corner, shift mode, "
                  "%s\n" % (args.title, args.timing_stage))
        out.write("\t".join(heads) + "\n")
        for row in rows:
            values = [str(row["chain"]), str(row["position"]), row["launch"], row["capture"], row["class"], row["clock"]]
            values += [row.get(key, "-") for key in ("launch_leaf", "capture_leaf", "launch_gate", "capture_gate")]
            values += [number(row["slack"], 2), row.get("common", "-")]
            values += [number(row.get(key), 2) for key in ("launch_unshared", "capture_unshared", "unshared",
                                                            "derate_cost", "crpr", "skew", "spread", "launch_clock",
                                                            "capture_clock")]
            values += [str(count) for count in row["holds"]] + [" ".join(row["cells"]) or "-"]
            out.write("\t".join(values) + "\n")

    # Class table
    class_heads = ["class", "hops", "worst slack", "mean slack", "under margin", "unshared", "derate cost", "CRPR",
                   "skew", "spread"] + \
                  ["hold %s" % stage_names[0]] + ["new %s" % stage for stage in stage_names[1:]]
    class_rows = []
    for key, label in CLASSES:
        members = [row for row in rows if row["class"] == key]
        timed = [row for row in members if "unshared" in row]
        class_rows.append([label, str(len(members)),
                           number(min([row["slack"] for row in members], default=None)),
                           number(mean([row["slack"] for row in members])),
                           str(sum(row["slack"] < args.hold_margin for row in members))] +
                          [number(mean([row[name] for row in timed]))
                           for name in ("unshared", "derate_cost", "crpr", "skew", "spread")] +
                          [str(sum(row["holds"][index] for row in members)) for index in range(len(stages))])
    class_rows.append(["all", str(len(rows)), number(min(row["slack"] for row in rows)),
                       number(mean([row["slack"] for row in rows])),
                       str(sum(row["slack"] < args.hold_margin for row in rows)), "", "", "", "", ""] +
                      [str(sum(row["holds"][index] for row in rows)) for index in range(len(stages))])

    # Hold buffers of each stage, on the hops and elsewhere
    stage_heads = ["stage", "hold buffers", "on hops", "elsewhere", "new", "new on hops", "new elsewhere"]
    stage_rows = []
    previous = set(timing_holds)
    for stage, stage_hops, holds in stages:
        on_chain = {cell for hop in stage_hops.values() for cell in hop["cells"]} & set(holds)
        new = set(holds) - previous
        stage_rows.append([stage, str(len(holds)), str(len(on_chain)), str(len(holds) - len(on_chain)),
                           str(len(new)), str(len(new & on_chain)), str(len(new - on_chain))])
        previous = set(holds)

    # Where the skew outweighs the derates, and how gated and ungated flops arrive
    flop_rows = [row for row in rows if "unshared" in row]
    short = [row for row in flop_rows if row["slack"] < args.hold_margin]
    skewed = [row for row in short if row["skew"] > row["derate_cost"]]
    notes = ["Flop hops under margin: %d, of which %d lose more to skew than to the derates (worst skew %s ps, "
             "%d hold buffers in %s) and %d more to the derates" %
             (len(short), len(skewed), number(max([row["skew"] for row in skewed], default=None)),
              sum(sum(row["holds"]) for row in skewed), " ".join(stage_names), len(short) - len(skewed))]
    for clock in sorted({row["clock"] for row in flop_rows}):
        gated = [row["capture_clock"] for row in flop_rows if row["clock"] == clock and row["capture_gate"] != "none"]
        ungated = [row["capture_clock"] for row in flop_rows if row["clock"] == clock and row["capture_gate"] == "none"]
        notes.append("Nominal clock arrival on %s: %d gated flops mean %s ps (max %s), %d ungated flops mean %s ps "
                     "(max %s)" % (clock, len(gated), number(mean(gated)), number(max(gated, default=None)),
                                   len(ungated), number(mean(ungated)), number(max(ungated, default=None))))
    for direction, test in (("gated to ungated", lambda row: row["launch_gate"] != "none" and row["capture_gate"] == "none"),
                            ("ungated to gated", lambda row: row["launch_gate"] == "none" and row["capture_gate"] != "none"),
                            ("gate to other gate", lambda row: "none" not in (row["launch_gate"], row["capture_gate"])
                             and row["launch_gate"] != row["capture_gate"])):
        members = [row for row in flop_rows if row["class"] == "mixed" and test(row)]
        notes.append("Mixed hops %s: %d, mean skew %s ps, mean slack %s ps, %d hold buffers" %
                     (direction, len(members), number(mean([row["skew"] for row in members])),
                      number(mean([row["slack"] for row in members])), sum(sum(row["holds"]) for row in members)))

    if args.def_path:
        locations = read_locations(args.def_path)
        lengths = []
        for row in flop_rows:
            if row["launch"] not in locations or row["capture"] not in locations:
                fail("%s lacks %s or %s" % (args.def_path, row["launch"], row["capture"]))
            (x0, y0), (x1, y1) = locations[row["launch"]], locations[row["capture"]]
            lengths.append(abs(x1 - x0) + abs(y1 - y0))
        notes.append("Scan hop length between flop origins in %s: %.0f um over %d flop hops, mean %.2f um" %
                     (os.path.basename(args.def_path), sum(lengths), len(lengths), mean(lengths)))

    def plain_table(heads, table):
        sizes = [max(len(line[column]) for line in [heads] + table) for column in range(len(heads))]
        return ["  ".join(value.rjust(size) if column else value.ljust(size)
                          for column, (value, size) in enumerate(zip(line, sizes))).rstrip()
                for line in [heads] + table]

    def list_table(title, heads, table):
        lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
        for line in [heads] + table:
            lines.append("   * - %s" % (line[0] or " "))
            lines += ["     - %s" % (value or " ") for value in line[1:]]
        return lines

    class_title = "Scan hops of %s by clock structure (ps, fast corner, shift mode, %s)" % (args.title, args.timing_stage)
    stage_title = "Hold buffers per stage, on scan hops and elsewhere"
    text = ["# %s, written by scripts/scan_hops.py" % class_title, "",
            "%d chains, %d hops. Unshared: nominal clock path from the last common pin to both flops, launch plus "
            "capture. Derate cost: what the early and late derates take on it. CRPR: credit given back. Skew: nominal "
            "late clock arrival of the capture minus that of the launch. Spread: early against late analysis of the "
            "launch's unshared path, derates aside. Under margin: hops with less hold slack than %g ps. Hold buffers: new in each "
            "stage on the class's hops." % (chain_count, len(rows), args.hold_margin), ""]
    text += plain_table(class_heads, class_rows) + ["", stage_title, ""] + plain_table(stage_heads, stage_rows)
    text += [""] + notes
    with open(os.path.join(args.dir, "summary.txt"), "w") as out:
        out.write("\n".join(text) + "\n")
    rst = [".. Written by scripts/scan_hops.py", ""] + list_table(class_title, class_heads, class_rows) + [""] + \
          list_table(stage_title, stage_heads, stage_rows)
    with open(os.path.join(args.dir, "summary.rst"), "w") as out:
        out.write("\n".join(rst) + "\n")


if __name__ == "__main__":
    main()
