#!/usr/bin/env python3
"""Join the wiring of chosen nets from a routed DEF into a base DEF, leaving every other line."""
import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")


def nets_section(lines, path):
    """Index of the NETS line and of END NETS, and each entry's line span by net name."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"def_splice: no NETS section in {path}")
    entries = {}
    index = start + 1
    while index < end:
        match = ENTRY_START.match(lines[index])
        if not match:
            sys.exit(f"def_splice: unparsed line {index + 1} in the NETS section of {path}: {lines[index].rstrip()}")
        name = match.group(1)
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"def_splice: net {name} in {path} does not end before END NETS")
        entries[name] = (first, index + 1)
        index += 1
    return start, end, entries


def connections(lines):
    """The net's pin list: the entry's text ahead of its first property."""
    text = " ".join(line.strip() for line in lines)
    return text.split(" + ")[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose other nets and cells are kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring")
    parser.add_argument("--nets", required=True, help="net list, one 'kind name' a line; # starts a comment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = []
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2:
                sys.exit(f"def_splice: unparsed net list line: {line.rstrip()}")
            names.append(fields[1])
    if not names:
        sys.exit(f"def_splice: {args.nets} lists no net")

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    _, _, base_entries = nets_section(base, args.base)
    _, _, routed_entries = nets_section(routed, args.routed)

    replacements = {}
    for name in names:
        if name not in base_entries:
            sys.exit(f"def_splice: net {name} is not in {args.base}")
        if name not in routed_entries:
            sys.exit(f"def_splice: net {name} is not among the ordinary nets of {args.routed}")
        old = base[slice(*base_entries[name])]
        new = routed[slice(*routed_entries[name])]
        if connections(old) != connections(new):
            sys.exit(f"def_splice: net {name} has other pins in the two files")
        if "ROUTED" not in "".join(new) and len(connections(new).split("(")) > 2:
            sys.exit(f"def_splice: net {name} has no wiring in {args.routed}")
        replacements[base_entries[name][0]] = (base_entries[name][1], new)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, new = replacements[index]
            out.extend(new)
            index = end
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(replacements)} nets joined into {args.out}")


if __name__ == "__main__":
    main()
