#!/usr/bin/env python3
"""Package check and report of the strip's flat timing against the block alone and the timing views."""
import argparse
import hashlib
import os
import re
import sys

FIELDS = ["slack", "start", "end", "start_arrival", "data", "capture", "margin", "required", "arrival"]


def fail(message):
    sys.exit("strip: " + message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def package(args):
    manifest = os.path.join(args.package, "MANIFEST.txt")
    if not os.path.isfile(manifest):
        fail("no %s" % manifest)
    listed, header = {}, []
    for line in open(manifest):
        fields = line.split()
        if line.startswith("#") or not fields:
            continue
        if fields[0] in ("level", "release"):
            header.append(line.strip())
        elif fields[0] == "file":
            continue
        elif re.fullmatch(r"[0-9a-f]{64}", fields[-1]):
            listed[fields[0]] = fields[-1]
        else:
            fail("unparsed line in %s: %s" % (manifest, line.strip()))
    names = ["eg_cluster.v"] + ["eg_cluster_%s.%s" % (corner, kind) for corner in args.corners for kind in ("spef", "lib")]
    for mode in args.modes:
        per_corner = ["eg_cluster_%s_%s.sdc" % (mode, corner) for corner in args.corners]
        if all(name in listed for name in per_corner):
            names += per_corner
        else:
            names.append("eg_cluster_%s.sdc" % mode)
    lines = ["package %s" % os.path.abspath(args.package)] + header
    for name in names:
        path = os.path.join(args.package, name)
        if name not in listed:
            fail("%s lists no %s" % (manifest, name))
        if not os.path.isfile(path):
            fail("missing %s" % path)
        digest = sha256(path)
        if digest != listed[name]:
            fail("%s does not match its SHA-256 in %s" % (path, manifest))
        lines.append("%s %s" % (name, digest))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("strip: package %s, %d files checked against its manifest" % (args.package, len(names)))


def read_results(path):
    if not os.path.isfile(path):
        fail("missing %s" % path)
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        fail("%s does not end, so its session did not finish" % path)
    results = {"internal": {}, "halo": {}, "arrival": {}, "chip": {}, "annotation": {}, "design": {}}
    for line in lines[:-1]:
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "internal" and len(fields) == 3 + len(FIELDS):
                results[kind][(fields[1], fields[2])] = path_fields(fields[3:])
            elif kind == "halo" and len(fields) == 5 + len(FIELDS):
                results[kind][(fields[1], int(fields[2]), fields[3], fields[4])] = path_fields(fields[5:])
            elif kind == "design" and len(fields) == 2 + len(FIELDS):
                results[kind][fields[1]] = path_fields(fields[2:])
            elif kind == "arrival" and len(fields) == 5:
                results[kind][(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif kind == "chip" and len(fields) == 4:
                results[kind][(fields[1], fields[2])] = float(fields[3])
            elif kind == "annotation" and len(fields) == 4:
                results[kind][fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "runtime" and len(fields) == 2:
                results[kind] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            fail("unparsed line in %s: %s" % (path, line))
    if "runtime" not in results:
        fail("%s gives no runtime" % path)
    return results


def path_fields(values):
    path = dict(zip(FIELDS, values))
    for name in FIELDS:
        if name not in ("start", "end"):
            path[name] = float(path[name])
    return path


def relative(name, instance):
    prefix = instance + "/"
    return name[len(prefix):] if name.startswith(prefix) else name


def explain(flat, other, other_name, instance=None, side=None):
    """The parts of a slack difference, flat minus the other run, in plain words."""
    parts = []
    if instance is not None:
        start, end = relative(flat["start"], instance), relative(flat["end"], instance)
        if (start, end) != (other["start"], other["end"]):
            parts.append("the worst path is another one (flat %s -> %s, %s %s -> %s)" % (
                start, end, other_name, other["start"], other["end"]))
        rows = [("arrival at the startpoint", "start_arrival"), ("data path", "data"),
                ("capture clock delay", "capture"), ("library check", "margin"), ("required time", "required")]
    else:
        # On a halo arc the views' path ends or starts at the view's pin, so only the chip
        # register's side and the totals compare
        key = "end" if side == "out" else "start"
        if flat[key] != other[key]:
            parts.append("the worst bit is another one (flat %s, %s %s)" % (flat[key], other_name, other[key]))
        rows = [("data arrival", "arrival"), ("required time", "required")]
    for label, key in rows:
        difference = flat[key] - other[key]
        if abs(difference) >= 0.05:
            parts.append("%s %+.2f ps" % (label, difference))
    return "; ".join(parts) if parts else "no part differs by 0.05 ps or more"


METHOD = """\
The strip holds eight instances of the package's netlist, each with its own copy of the
package's SPEF (read_spef -path), and a top-level SPEF written by scripts/strip_parasitics.py
that carries every input port net of the instances from the block's SPEF, joined by the chip's
wires. Chip wires are ideal (no capacitance, 0.001 ohm). The chip's halo registers are
DFFHQNx1_ASAP7_75t_R, each followed by INVx1_ASAP7_75t_R. Their clock pins take the late and
early arrival of the block's reference register, measured in the flat session as the mean over
the instances, by set_clock_latency, and the reference register's clock-pin transition. The
budgets of the top-level ports count from the same arrival. The views' run takes these figures
from the flat run of the same corner and mode. The block alone is timed with the package's
stand-alone constraints and SPEF."""


def report(args):
    lines = ["Strip timing of %s: flat against the block alone and against the timing views" % args.level, ""]
    lines += open(os.path.join(args.dir, "package.txt")).read().splitlines()
    lines += [""] + METHOD.splitlines() + [""]
    over = []
    runtimes = []
    for corner in args.corners:
        for mode in args.modes:
            runs = {run: read_results(os.path.join(args.dir, "%s_%s_%s.tsv" % (corner, mode, run)))
                    for run in ("alone", "flat", "view")}
            alone, flat, view = runs["alone"], runs["flat"], runs["view"]
            runtimes.append("%s %s: alone %d s, flat %d s, views %d s" % (
                corner, mode, alone["runtime"], flat["runtime"], view["runtime"]))
            lines.append("%s corner, %s mode" % (corner.capitalize(), mode))
            lines.append("=" * len(lines[-1]))
            lines.append("")

            # Clocks of the chip registers
            late, early = flat["chip"][("clk", "late")], flat["chip"][("clk", "early")]
            lines.append("Chip registers on clk: late %.2f ps, early %.2f ps, transition %.2f ps (flat reference "
                         "register, mean over the instances; spread %.3f ps late)" % (
                             late, early, flat["chip"][("clk", "transition")], flat["arrival"][("clk", "late")][1]))
            lines.append("Block alone, reference register on clk: late %.2f ps, early %.2f ps" % (
                alone["arrival"][("clk", "late")][0], alone["arrival"][("clk", "early")][0]))
            for key, value in sorted(flat["chip"].items()):
                final = flat["arrival"][key][0]
                if abs(final - value) > 0.01:
                    fail("%s %s: the reference arrival moved by %.3f ps after the parasitics were read again" % (
                        corner, mode, final - value))
            lines.append("")

            # Annotation
            instances = [name for name in flat["annotation"] if name != "top"]
            lumped = sorted({flat["annotation"][name][1] for name in instances})
            lines.append("Drivers without parasitics, all on nets without a load: block alone %d, each instance "
                         "flat %s, top %d. Output ports of each instance whose loads outside count lumped: %s." % (
                             alone["annotation"]["block"][0],
                             "/".join(str(flat["annotation"][name][0]) for name in sorted(instances)),
                             flat["annotation"]["top"][0], "/".join(str(count) for count in lumped)))
            lines.append("")

            # Inside the blocks
            lines.append("Register to register inside each instance, worst slack in ps")
            lines.append("")
            header = "%-9s %9s %9s %7s   %9s %9s %7s" % ("instance", "setup", "alone", "diff", "hold", "alone", "diff")
            lines += [header, "-" * len(header)]
            instances = sorted({name for name, _ in flat["internal"]}, key=lambda name: int(re.sub(r"\D", "", name)))
            for instance in instances:
                row = "%-9s" % instance
                for check in ("setup", "hold"):
                    ours, theirs = flat["internal"][(instance, check)], alone["internal"][("block", check)]
                    difference = ours["slack"] - theirs["slack"]
                    row += " %9.2f %9.2f %+7.2f  " % (ours["slack"], theirs["slack"], difference)
                    if abs(difference) > args.limit_internal:
                        over.append("%s %s, %s %s: flat %.2f ps, alone %.2f ps, %+.2f ps: %s" % (
                            corner, mode, instance, check, ours["slack"], theirs["slack"], difference,
                            explain(ours, theirs, "alone", instance)))
                lines.append(row.rstrip())
            lines.append("")

            # Halo arcs
            lines.append("Halo arcs through the chip registers, worst slack in ps (up: halo_hi_out of n to "
                         "halo_lo_in of n + 1, down: halo_lo_out of n + 1 to halo_hi_in of n; out: block into the "
                         "register, in: register into the block)")
            lines.append("")
            header = "%-12s %9s %9s %7s   %9s %9s %7s" % ("arc", "setup", "views", "diff", "hold", "views", "diff")
            lines += [header, "-" * len(header)]
            for way in ("up", "down"):
                pairs = sorted({pair for (w, pair, _, _) in flat["halo"] if w == way})
                for pair in pairs:
                    for arc in ("out", "in"):
                        row = "%-12s" % ("%s %d-%d %s" % (way, pair, pair + 1, arc))
                        for check in ("setup", "hold"):
                            key = (way, pair, arc, check)
                            if key not in view["halo"]:
                                fail("%s %s: the views' run has no halo arc %s" % (corner, mode, " ".join(map(str, key))))
                            ours, theirs = flat["halo"][key], view["halo"][key]
                            difference = ours["slack"] - theirs["slack"]
                            row += " %9.2f %9.2f %+7.2f  " % (ours["slack"], theirs["slack"], difference)
                            if abs(difference) > args.limit_halo:
                                over.append("%s %s, halo %s %d-%d %s %s: flat %.2f ps, views %.2f ps, %+.2f ps: %s" % (
                                    corner, mode, way, pair, pair + 1, arc, check, ours["slack"], theirs["slack"],
                                    difference, explain(ours, theirs, "views", side=arc)))
                        lines.append(row.rstrip())
            lines.append("")

            # Whole design
            for check in ("setup", "hold"):
                lines.append("Worst %s of the whole strip: flat %.2f ps (%s -> %s), views %.2f ps (%s -> %s)" % (
                    check, flat["design"][check]["slack"], flat["design"][check]["start"], flat["design"][check]["end"],
                    view["design"][check]["slack"], view["design"][check]["start"], view["design"][check]["end"]))
            lines.append("")

    lines.append("Differences over the limits (%.1f ps inside a block, %.1f ps on a halo arc)" % (
        args.limit_internal, args.limit_halo))
    lines.append("")
    lines += ["* " + item for item in over] if over else ["none"]
    lines.append("")
    lines.append("Runtimes")
    lines.append("")
    lines += runtimes
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("package", help="check the package's files against its manifest")
    check.add_argument("--package", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--modes", nargs="+", required=True)
    check.add_argument("--out", required=True)
    summary = commands.add_parser("report", help="tables of the sessions' results")
    summary.add_argument("--dir", required=True)
    summary.add_argument("--level", required=True)
    summary.add_argument("--package", required=True)
    summary.add_argument("--corners", nargs="+", required=True)
    summary.add_argument("--modes", nargs="+", required=True)
    summary.add_argument("--limit-internal", type=float, required=True)
    summary.add_argument("--limit-halo", type=float, required=True)
    summary.add_argument("--out", required=True)
    args = parser.parse_args()
    {"package": package, "report": report}[args.command](args)


if __name__ == "__main__":
    main()
