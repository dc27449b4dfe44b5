#!/usr/bin/env python3
"""Read check of a hand-off package in a scratch copy that sees only the package and the kit."""
import argparse
import difflib
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys


RESET_CLOCKS = [("rst_n", "clk"), ("presetn", "pclk")]
TIMING_EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


def tcl_words(command):
    """Words of one Tcl command, a bracketed or braced group counting as one word."""
    words, word, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_exceptions(path, ports):
    """Exceptions of a written SDC that start at the given ports: (port, command, flags, (pins, digest), value)."""
    text = open(path).read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        words = tcl_words(line)
        if not words or words[0] not in TIMING_EXCEPTIONS:
            continue
        flags, options, value, index = [], {}, None, 1
        while index < len(words):
            word = words[index]
            if word in ("-from", "-to", "-through") and index + 1 < len(words):
                options.setdefault(word, []).append(words[index + 1])
                index += 2
                continue
            if word.startswith("-"):
                flags.append(word)
            else:
                try:
                    value = float(word)
                except ValueError:
                    sys.exit("handoff-check: unparsed word %s in %s: %s" % (word, path, line[:200]))
            index += 1
        starts = re.findall(r"get_ports \{?([^\s}\]]+)", " ".join(options.get("-from", [])))
        targets = " ".join(options.get("-to", []) + options.get("-through", []))
        signature = (len(re.findall(r"get_(?:pins|cells|ports)", targets)),
                     hashlib.sha256(targets.encode()).hexdigest()[:12]) if targets else ()
        for port in ports:
            if port in starts:
                found.append((port, words[0], tuple(sorted(flags)), signature, value))
    return found


def liberty_arcs(text, pin):
    """(related pin, timing type, first constraint entry) of every timing group of an input pin."""
    start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        return None
    depth, index = 1, start.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    body = text[start.end():index]
    arcs = []
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        first = re.search(r'values\s*\(\s*"\s*([^,"]+)', group)
        arcs.append((related.group(1) if related else "?", kind.group(1) if kind else "combinational",
                     first.group(1).strip() if first else "?"))
    return arcs


# The writer's first line is a comment with its version and build. It is left out, because a
# newer build of the writer changes it alone, and it is the only line that is.
WRITER_LINE = re.compile(r"#\s*generated-by:")


def abstract_lines(path):
    """(line number, text, statement) of every line of a LEF but the writer's first line."""
    numbered, statement, obstruction = [], "header", False
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if number == 1 and WRITER_LINE.match(line):
            continue
        words = line.split()
        if words[:1] in (["MACRO"], ["PIN"]):
            statement = " ".join(words[:2])
        elif words == ["OBS"]:
            statement, obstruction = "OBS", True
        elif obstruction and words[:1] == ["LAYER"]:
            statement = "OBS " + " ".join(words[1:2])
        elif words[:1] == ["END"] and words[1:2] == ["LIBRARY"]:
            statement = "END LIBRARY"
        numbered.append((number, line, statement))
    return numbered


def lef_differences(path, reference, shown=5):
    """The package's LEF against the reference LEF: lines to print, none when they are equal."""
    for name in (reference, path):
        if not os.path.isfile(name):
            return ["no LEF %s" % name]
        if os.path.getsize(name) == 0:
            return ["the LEF %s is empty" % name]
    theirs, mine = abstract_lines(reference), abstract_lines(path)
    matcher = difflib.SequenceMatcher(None, [line for _, line, _ in theirs], [line for _, line, _ in mine],
                                      autojunk=False)
    changes = [item[1:] for item in matcher.get_opcodes() if item[0] != "equal"]
    if not changes:
        return []
    count, statements = 0, []
    for start, end, other_start, other_end in changes:
        count += max(end - start, other_end - other_start)
        where = theirs[start][2] if start < len(theirs) else mine[other_start][2]
        if where not in statements:
            statements.append(where)
    named = ", ".join(statements[:8]) + (" and %d more" % (len(statements) - 8) if len(statements) > 8 else "")
    report = ["%s differs from %s in %d line%s (%s)" % (
        path, reference, count, "" if count == 1 else "s", named)]
    for start, end, other_start, other_end in changes[:shown]:
        report += ["  reference line %d: %s" % (number, line.strip()) for number, line, _ in theirs[start:end][:3]]
        report += ["  package   line %d: %s" % (number, line.strip()) for number, line, _ in mine[other_start:other_end][:3]]
    return report


class Check:
    def __init__(self, args):
        self.args = args
        self.failed = []

    def say(self, text):
        print(text, flush=True)

    def fail(self, text):
        self.failed.append(text)
        self.say("handoff-check: FAIL %s" % text)

    def masked(self, command):
        """The command in a mount namespace of its own, where sign-off's folder is empty."""
        if not self.args.hide:
            return command
        return ["unshare", "-m", "--propagation", "private", "sh", "-c",
                'mount -t tmpfs none "$0" && exec "$@"', self.args.hide] + command

    def run(self, command, log, environment=None, cwd=None, hidden=True):
        full = self.masked(command) if hidden else command
        env = dict(os.environ, **(environment or {}))
        with open(log, "w") as out:
            status = subprocess.call(full, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=cwd)
        return status, open(log).read()

    # Package files against the manifest
    def manifest(self, scratch):
        path = os.path.join(scratch, "MANIFEST.txt")
        if not os.path.exists(path):
            return self.fail("no MANIFEST.txt")
        lines = open(path).read().splitlines()
        if not lines or not lines[0].startswith("# Generated by make"):
            self.fail("the manifest's first line does not say that make generated it")
        listed = {}
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and re.fullmatch(r"[0-9a-f]{64}", fields[-1]):
                listed[fields[0]] = fields[-1]
        present = sorted(name for name in os.listdir(scratch) if name != "MANIFEST.txt")
        for name in present:
            if name not in listed:
                self.fail("%s is not in the manifest" % name)
                continue
            digest = hashlib.sha256(open(os.path.join(scratch, name), "rb").read()).hexdigest()
            if digest != listed[name]:
                self.fail("%s does not match its SHA-256 in the manifest" % name)
        for name in sorted(set(listed) - set(present)):
            self.fail("the manifest lists %s, which is not in the package" % name)
        release = [line for line in lines if line.startswith("release")]
        self.say("manifest: %d files, SHA-256 checked; %s" % (len(present), release[0] if release else "no release line"))
        if not release:
            self.fail("the manifest names no release commit")

    # A metal-only ECO keeps every pin, so its abstract must be the revision's own
    def reference_lef(self, scratch):
        differences = lef_differences(os.path.join(scratch, self.args.cell + ".lef"), self.args.reference_lef)
        for line in differences[1:]:
            self.say("lef: " + line)
        if differences:
            return self.fail(differences[0])
        self.say("lef: %s.lef equals %s" % (self.args.cell, self.args.reference_lef))

    def hidden_signoff(self):
        if not self.args.hide:
            return
        status = subprocess.call(self.masked(["test", "-e", self.args.signoff_tcl]))
        if status == 0:
            return self.fail("%s is still readable in the checked sessions" % self.args.signoff_tcl)
        self.say("hidden: %s is not readable in the sessions below" % self.args.signoff_tcl)

    def sdc_text(self, scratch):
        for mode, corner in [(mode, corner) for mode in self.args.modes for corner, _ in self.args.libs]:
            path = os.path.join(scratch, "%s_%s_%s.sdc" % (self.args.cell, mode, corner))
            text = open(path).read() if os.path.exists(path) else None
            if text is None:
                self.fail("no constraints for the mode %s at the corner %s" % (mode, corner))
            elif self.args.hide in text or "source " in text or "at_mean_arrival" in text:
                self.fail("%s names another file or sign-off's sdc.tcl" % os.path.basename(path))
            else:
                self.say("sdc: %s names no other file" % os.path.basename(path))

    def load(self, scratch):
        libraries = [os.path.join(scratch, "%s_%s.lib" % (self.args.cell, corner)) for corner, _ in self.args.libs]
        wrapper = os.path.join(scratch, "..", "wrapper.v")
        status = subprocess.call([sys.executable, os.path.join(self.args.scripts, "handoff_wrapper.py"),
                                  "--netlist", os.path.join(scratch, self.args.cell + ".v"), "--module", self.args.cell,
                                  "--top", self.args.cell + "_top", "--out", wrapper], stdout=subprocess.DEVNULL)
        if status:
            return self.fail("no top for the macro could be written")
        status, text = self.run(shlex.split(self.args.openroad) + [os.path.join(self.args.flow, "handoff_load.tcl")],
                                os.path.join(scratch, "..", "load.log"), {
                                    "LOAD_TECH_LEF": self.args.tech_lef, "LOAD_LEF": self.args.cell + ".lef",
                                    "LOAD_CELL": self.args.cell, "LOAD_LIBERTY": " ".join(libraries),
                                    "LOAD_WRAPPER": wrapper, "LOAD_TOP": self.args.cell + "_top"}, cwd=scratch)
        warnings = 0
        for line in text.splitlines():
            if line.startswith("load:") or re.match(r"\[?(ERROR|WARNING)", line):
                self.say(line)
                warnings += not line.startswith("load:")
        if status or len(re.findall(r"^load: Liberty", text, re.M)) != len(libraries) or "load: linked" not in text:
            self.fail("the LEF and Liberty views do not load and link in OpenROAD")
        elif warnings:
            self.fail("the LEF and Liberty views load in OpenROAD with %d warnings" % warnings)

    def pins(self, scratch):
        command = [sys.executable, os.path.join(self.args.scripts, "handoff_pins.py"),
                   "--lef", os.path.join(scratch, self.args.cell + ".lef"), "--tech-lef", self.args.tech_lef,
                   "--netlist", os.path.join(scratch, self.args.cell + ".v"), "--cell", self.args.cell,
                   "--pin-layers"] + self.args.pin_layers + ["--liberty"] + \
                  [os.path.join(scratch, "%s_%s.lib" % (self.args.cell, corner)) for corner, _ in self.args.libs]
        result = subprocess.run(command, capture_output=True, text=True)
        self.say(result.stdout.rstrip())
        if result.returncode:
            self.fail("the abstract's pins do not agree with the netlist and Liberty")

    def timing(self, scratch, mode, corner, libs, project):
        where = "project" if project else "package"
        log = os.path.join(scratch, "..", "timing_%s_%s_%s.log" % (where, mode, corner))
        spef = os.path.join(scratch, "%s_%s.spef" % (self.args.cell, corner))
        environment = {"TIMING_LIBS": libs, "TIMING_NETLIST": os.path.join(scratch, self.args.cell + ".v"),
                       "TIMING_TOP": self.args.cell, "TIMING_SPEF": spef, "TIMING_PROJECT": "1" if project else "0",
                       "TIMING_SDC": self.args.project_sdc[mode] if project else
                       "%s_%s_%s.sdc" % (self.args.cell, mode, corner)}
        status, text = self.run(shlex.split(self.args.sta) + [os.path.join(self.args.flow, "handoff_timing.tcl")],
                                log, environment, cwd=None if project else scratch, hidden=not project)
        worst = {}
        for clock, side, value in re.findall(r"^timing: worst (\S+) (setup|hold) (\S+) ns$", text, re.M):
            worst[(clock, side)] = float(value)
        design = text.find("timing: design")
        warnings = [line for line in text[design:].splitlines() if re.match(r"\s*(Warning|Error)", line)] \
            if design >= 0 else ["no design was read"]
        if status or not worst:
            self.fail("%s constraints of %s at %s did not time (%s)" % (where, mode, corner, log))
        if warnings and not project:
            for line in warnings[:5]:
                self.say("timing: %s" % line)
            self.fail("%d warnings while the package's netlist, SPEF and %s constraints were read" % (len(warnings), mode))
        return worst

    def lef_gds(self, scratch):
        command = [self.args.python_exe, os.path.join(self.args.scripts, "handoff_lef_gds.py"),
                   "--lef", os.path.join(scratch, self.args.cell + ".lef"), "--gds", os.path.join(scratch, self.args.cell + ".gds"),
                   "--netlist", os.path.join(scratch, self.args.cell + ".v"), "--cell", self.args.cell,
                   "--tech", self.args.klayout_tech]
        result = subprocess.run(command, capture_output=True, text=True)
        self.say((result.stdout + result.stderr).rstrip())
        if result.returncode:
            self.fail("the abstract does not agree with the GDS")

    # Reset exceptions of every package file against the project's, and the views' reset arcs
    def resets(self, scratch):
        project = {}
        for mode in self.args.modes:
            corner, libs = self.args.libs[0]
            project[mode] = self.reset_session(scratch, mode, corner, libs, project=True)
        for mode in self.args.modes:
            for corner, libs in self.args.libs:
                name = "%s_%s_%s.sdc" % (self.args.cell, mode, corner)
                package = self.reset_session(scratch, mode, corner, libs, project=False)
                if package is None or project[mode] is None:
                    continue
                exceptions, periods, ends = package
                for port, clock in RESET_CLOCKS:
                    found = sorted(item for item in exceptions if item[0] == port)
                    expected = sorted(item for item in project[mode][0] if item[0] == port)
                    shown = "; ".join(self.exception_text(item) for item in found) or "none"
                    self.say("resets: %s %s: %s" % (name, port, shown))
                    kinds = {(item[1], item[2]) for item in found}
                    if ("set_max_delay", ("-ignore_clock_latency",)) not in kinds or ("set_false_path", ("-hold",)) not in kinds:
                        self.fail("%s lacks the max delay or the hold false path of %s" % (name, port))
                    for item in found:
                        if item[1] == "set_max_delay" and abs(item[4] - periods.get(clock, -1.0)) > 1e-6:
                            self.fail("%s bounds %s by %s, not by one %s period (%s)" % (
                                name, port, item[4], clock, periods.get(clock)))
                    if found != expected:
                        self.fail("the reset exceptions of %s in %s differ from the project's" % (port, name))
                    if mode == "func":
                        self.reset_ends(name, port, ends.get(port, []))
        for corner, _ in self.args.libs:
            self.reset_arcs(os.path.join(scratch, "%s_%s.lib" % (self.args.cell, corner)))

    def reset_session(self, scratch, mode, corner, libs, project):
        where = "project" if project else "package"
        log = os.path.join(scratch, "..", "resets_%s_%s_%s.log" % (where, mode, corner))
        written = os.path.join(scratch, "..", "resets_%s_%s_%s.sdc" % (where, mode, corner))
        environment = {"RESETS_LIBS": libs, "RESETS_NETLIST": os.path.join(scratch, self.args.cell + ".v"),
                       "RESETS_TOP": self.args.cell, "RESETS_SPEF": os.path.join(scratch, "%s_%s.spef" % (self.args.cell, corner)),
                       "RESETS_PROJECT": "1" if project else "0", "RESETS_WRITTEN": written,
                       "RESETS_SDC": self.args.project_sdc[mode] if project else "%s_%s_%s.sdc" % (self.args.cell, mode, corner)}
        status, text = self.run(shlex.split(self.args.sta) + [os.path.join(self.args.scripts, "handoff_resets.tcl")],
                                log, environment, cwd=None if project else scratch, hidden=not project)
        if status or "resets: paths presetn min" not in text or not os.path.exists(written):
            self.fail("the %s constraints of %s at %s were not read for their reset exceptions (%s)" % (where, mode, corner, log))
            return None
        periods = {name: float(value) for name, value in re.findall(r"^resets: clock (\S+) period (\S+)$", text, re.M)}
        ends = {}
        for line in text.splitlines():
            if line.startswith("resets: end "):
                fields = line.split()
                ends.setdefault(fields[2], []).append(
                    (fields[4], fields[3], fields[6] == "1", fields[8] == "1", fields[10], float(fields[12]), float(fields[14])))
        return read_exceptions(written, [port for port, _ in RESET_CLOCKS]), periods, ends

    def exception_text(self, item):
        port, command, flags, targets, value = item
        text = " ".join((command,) + flags)
        if targets:
            text += " to %d targets" % targets[0]
        return text + (" %g" % value if value is not None else "")

    def reset_ends(self, name, port, ends):
        late = [end for end in ends if end[1] == "max"]
        early = [end for end in ends if end[1] == "min"]
        for pin, _, data_pin, path_delay, clock, required, arrival in late:
            self.say("resets: %s %s ends at %s (%s), max delay slack %.4f ns" % (
                name, port, pin, clock, required - arrival))
            if not data_pin or not path_delay:
                self.fail("%s: %s reaches %s, which is not a register data pin under its max delay" % (name, port, pin))
        if not late:
            self.fail("%s: no path from %s is timed in functional mode" % (name, port))
        if early:
            self.fail("%s: %s has %d hold paths despite its false path" % (name, port, len(early)))

    def reset_arcs(self, path):
        text = open(path).read() if os.path.exists(path) else ""
        for port, clock in RESET_CLOCKS:
            arcs = liberty_arcs(text, port)
            if arcs is None:
                self.fail("%s has no pin %s" % (os.path.basename(path), port))
                continue
            shown = ", ".join("%s to %s, first entry %s" % (kind, related, first) for related, kind, first in arcs)
            self.say("resets: %s %s: %s" % (os.path.basename(path), port, shown or "no arcs"))
            if [(related, kind) for related, kind, _ in arcs] != [(clock, "setup_rising")]:
                self.fail("%s: %s should have exactly one setup arc against %s and no hold arc" % (
                    os.path.basename(path), port, clock))

    def equal(self, scratch):
        for mode in self.args.modes:
            for corner, libs in self.args.libs:
                package = self.timing(scratch, mode, corner, libs, project=False)
                project = self.timing(scratch, mode, corner, libs, project=True)
                for key in sorted(set(package) | set(project)):
                    mine, theirs = package.get(key), project.get(key)
                    if mine is None or theirs is None:
                        self.fail("%s %s %s %s is timed by only one of the two" % ((mode, corner) + key))
                        continue
                    difference = mine - theirs
                    over = abs(difference) > self.args.tolerance_ns + 1e-9
                    self.say("timing: %-5s %-7s %-4s %-5s package %8.4f ns, project %8.4f ns, difference %+.4f%s" % (
                        mode, corner, key[0], key[1], mine, theirs, difference, "  over the limit" if over else ""))
                    if over:
                        self.fail("%s %s %s %s differs by %.4f ns" % ((mode, corner) + key + (difference,)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--project-sdc", nargs="+", required=True, help="MODE=FILE")
    parser.add_argument("--pin-layers", nargs="+", required=True)
    parser.add_argument("--tolerance-ns", type=float, required=True)
    parser.add_argument("--signoff-tcl", required=True, help="sign-off's sdc.tcl, which the package must not need")
    parser.add_argument("--hide", default="", help="folder made empty in the package's sessions")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--python-exe", required=True, help="Python with the klayout module")
    parser.add_argument("--klayout-tech", required=True, help="the kit's KLayout technology, whose map wrote the GDS")
    parser.add_argument("--flow", required=True, help="folder of the Tcl scripts")
    parser.add_argument("--scripts", required=True, help="folder of the Python scripts")
    parser.add_argument("--reference-lef", help="LEF that the package's must equal, line for line")
    args = parser.parse_args()
    args.project_sdc = dict(item.split("=", 1) for item in args.project_sdc)
    args.flow, args.scripts = os.path.abspath(args.flow), os.path.abspath(args.scripts)
    args.tech_lef = os.path.abspath(args.tech_lef)
    args.klayout_tech = os.path.abspath(args.klayout_tech)

    check = Check(args)
    if not os.path.isdir(args.package):
        sys.exit("handoff-check: no package %s; run make handoff first" % args.package)
    scratch = os.path.join(os.path.abspath(args.scratch), "package")
    shutil.rmtree(args.scratch, ignore_errors=True)
    shutil.copytree(args.package, scratch)
    check.say("handoff-check: %s copied to %s" % (args.package, scratch))

    check.manifest(scratch)
    if args.reference_lef is not None:
        check.reference_lef(scratch)
    check.hidden_signoff()
    check.sdc_text(scratch)
    check.load(scratch)
    check.pins(scratch)
    check.lef_gds(scratch)
    check.resets(scratch)
    check.equal(scratch)

    check.say("handoff-check: %s" % ("FAIL, %d problems" % len(check.failed) if check.failed else "pass"))
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
