#!/usr/bin/env python3
"""One flat SDC file from the project's constraints, for plain OpenSTA with no other file."""
import argparse
import os
import re
import sys


def commands(text, path):
    """Top-level Tcl commands and comments of a file, each with its lines."""
    block, depth = [], 0
    for number, line in enumerate(text.splitlines(), 1):
        if not block and (not line.strip() or line.lstrip().startswith("#")):
            yield ("blank" if not line.strip() else "comment"), line
            continue
        block.append(line)
        depth += balance(line)
        if depth < 0:
            sys.exit("sdc: %s:%d: unbalanced braces or brackets" % (path, number))
        if depth == 0:
            yield "command", "\n".join(block)
            block = []
    if block:
        sys.exit("sdc: %s ends inside a command" % path)


def balance(line):
    depth, escaped = 0, False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth


class Flattener:
    def __init__(self, signoff_tcl, references, root):
        self.signoff_tcl = signoff_tcl
        self.references = references
        self.root = root
        self.variables = {}
        self.used = set()
        self.lines = []

    def emit(self, line):
        if line.strip() or (self.lines and self.lines[-1].strip()):
            self.lines.append(line)

    def flatten(self, path, top=False):
        folder = os.path.dirname(path)
        pending = []
        for index, (kind, text) in enumerate(commands(open(path).read(), path)):
            if kind != "command":
                if not (top and index == 0):
                    pending.append(text)
                continue
            words = text.split()

            # Variables that name the files to read
            if re.fullmatch(r"set sdc_dir \[file dirname \[info script\]\]", text.strip()):
                continue
            # A level's own mode file in a folder below the shared ones names their folder
            if re.fullmatch(r"set sdc_dir \[file join \[file dirname \[info script\]\] \.\.\]", text.strip()):
                folder = os.path.dirname(folder)
                continue
            match = re.fullmatch(r"set (sdc_mode) (\w+)", text.strip())
            if match:
                self.variables[match.group(1)] = match.group(2)

            # Sources: the project's own files inline, sign-off's sdc.tcl left out
            if words[0] == "source":
                if text.strip() == "source " + self.signoff_tcl:
                    continue
                match = re.fullmatch(r"source \[file join \$sdc_dir (\S+)\]", text.strip())
                if not match:
                    sys.exit("sdc: %s: a source that is not handled: %s" % (path, text.strip()))
                name = re.sub(r"\$(\w+)", lambda found: self.variable(found.group(1), path), match.group(1))
                self.flush(pending)
                pending = []
                self.emit("")
                self.flatten(os.path.join(folder, name))
                self.emit("")
                continue

            # The netlist holds the clock trees
            if re.fullmatch(r"if \{!\[info exists ::clock_tree_built\]\} \{\s*set ::clock_tree_built 0\s*\}", text.strip()):
                pending = [line for line in pending if not line.lstrip().startswith("#")]
                continue
            match = re.fullmatch(r"if \{\$::clock_tree_built\} \{\n(.*)\n\}", text.strip(), re.S)
            if match:
                text = "\n".join(line[4:] if line.startswith("    ") else line for line in match.group(1).splitlines())

            # Reference registers as the finishing-style session found them
            text = re.sub(r"\[at_mean_arrival (\w+)\]", self.reference, text)
            for word in ("clock_tree_built", "at_mean_arrival", "mean_clock_arrival", "sdc_dir", self.signoff_tcl):
                if word in text:
                    sys.exit("sdc: %s: %s is not handled in: %s" % (path, word, text.strip()))
            self.flush(pending)
            pending = []
            for line in text.splitlines():
                self.emit(line)
        self.flush(pending)

    def flush(self, pending):
        for line in pending:
            self.emit(line)

    def variable(self, name, path):
        if name not in self.variables:
            sys.exit("sdc: %s: $%s is not set before it names a file" % (path, name))
        return self.variables[name]

    def reference(self, match):
        clock = match.group(1)
        if clock not in self.references:
            sys.exit("sdc: no reference register for the clock %s" % clock)
        self.used.add(clock)
        return "[list -clock %s -reference_pin [get_pins {%s}]]" % (clock, self.references[clock])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the mode's top constraints file")
    parser.add_argument("--corner", required=True, help="the corner whose reference registers are given")
    parser.add_argument("--references", required=True, help="lines: clock, reference register pin")
    parser.add_argument("--signoff-tcl", required=True, help="sign-off's sdc.tcl, as the constraints source it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    references = {}
    for line in open(args.references):
        fields = line.split()
        if len(fields) != 2:
            sys.exit("sdc: unparsed line in %s: %s" % (args.references, line.strip()))
        references[fields[0]] = fields[1]

    flat = Flattener(args.signoff_tcl, references, os.path.dirname(args.sdc))
    flat.flatten(args.sdc, top=True)
    unused = sorted(set(references) - flat.used)
    if unused:
        sys.exit("sdc: the constraints ask for no arrival of %s" % " ".join(unused))
    while flat.lines and not flat.lines[-1].strip():
        flat.lines.pop()

    title = open(args.sdc).readline().strip().lstrip("# ")
    header = [
        "# Generated by scripts/handoff_sdc.py from %s: %s, for the final netlist and its SPEF" % (args.sdc, title),
        "# at the %s corner. Port budgets count from the clock arrival at each clock's reference" % args.corner,
        "# register, the one whose arrival is nearest the mean arrival of its clock at that corner.",
        "",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(header + flat.lines) + "\n")
    print("sdc: %s, %d lines, references %s" % (args.out, len(flat.lines),
          ", ".join("%s %s" % item for item in sorted(references.items()))))


if __name__ == "__main__":
    main()
