#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes."""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: hash_stamp.py STAMP INPUT...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        if not os.path.isfile(name):
            sys.exit(f"hash_stamp.py: missing input {name}")
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == line:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)


if __name__ == "__main__":
    main()
