#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of its inputs changes.

A make rule that depends on the stamp is then redone when an input's content changes, and not
when a checkout or a copy only gives the input a newer date.
"""

import argparse
import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="+", help="files whose content the stamp follows")
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: {args.stamp}: no input {', '.join(missing)}")

    lines = [digest(args.inputs)] + args.inputs
    text = "\n".join(lines) + "\n"
    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return 0
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".new", args.stamp)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
