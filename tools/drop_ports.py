#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of the top turned into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.compile(r"(^\s*module\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(args.top), re.S | re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports.py: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", match.end())
    body = text[match.end():end]

    names = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in names if name not in args.port]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_ports.py: {args.top} has no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports.py: no single output declaration of {port}")

    ports = ",\n    ".join(kept)
    text = text[:match.start()] + match.group(1) + ports + match.group(3) + body + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
