#!/usr/bin/env python3
"""Judge the output of an own check against the misses listed for it."""

import argparse
import re
import sys

CLOSING = re.compile(r"^(\S+): (\d+) passed, (\d+) failed$")
MISS = re.compile(r"^FAIL ([^:]+): (.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="what the check printed")
    parser.add_argument("--listed", action="append", default=[], metavar="ITEM",
                        help="an item that is known to fail, with its reason where it is listed")
    args = parser.parse_args()

    lines = open(args.output).read().splitlines()
    closing = [CLOSING.match(line) for line in lines if CLOSING.match(line)]
    misses = [MISS.match(line) for line in lines if MISS.match(line)]
    problems = []
    if len(closing) != 1:
        problems.append("the check printed no closing line, so it did not finish")
    elif int(closing[0].group(3)) != len(misses):
        problems.append(f"the check counts {closing[0].group(3)} misses and prints {len(misses)}")

    for line in lines:
        if not CLOSING.match(line) and not MISS.match(line):
            print(line)
    for miss in misses:
        state = "OPEN" if miss.group(1) in args.listed else "FAIL"
        print(f"{state} {miss.group(1)}: {miss.group(2)}")
        if state == "FAIL":
            problems.append(f"{miss.group(1)} fails and is not listed")
    failing = {miss.group(1) for miss in misses}
    for item in args.listed:
        if item not in failing:
            problems.append(f"{item} is listed but passes: take it off the list")

    for problem in problems:
        print(f"FAIL {problem}")
    name = closing[0].group(1) if len(closing) == 1 else "check"
    passed = int(closing[0].group(2)) if len(closing) == 1 else 0
    listed = sum(1 for miss in misses if miss.group(1) in args.listed)
    print(f"{name}: {passed} passed, {listed} open, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
