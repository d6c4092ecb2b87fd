#!/usr/bin/env python3
"""Cell counts, area and threshold-voltage shares from a synthesis cell-usage report."""

import argparse
import re
import sys

CELL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
TOTAL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells\s*$")
SKIPPED_LINE = re.compile(r"^\s*(===.*===|\d+\s+-\s+ports?( bits)?|Chip area for .*|of which used for .*|)\s*$")

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
BUFFERS = ("BUF", "INV", "HB", "TIE", "CKINV")


def read_report(path):
    cells = {}
    total = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            match = TOTAL_LINE.match(line)
            if match:
                if total is not None:
                    raise ValueError(f"{path}:{number}: a second cell total (is the report flat?)")
                total = (int(match.group(1)), float(match.group(2)))
                continue
            match = CELL_LINE.match(line)
            if match:
                count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
                previous = cells.get(name, (0, 0.0))
                cells[name] = (previous[0] + count, previous[1] + area)
                continue
            if SKIPPED_LINE.match(line):
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if total is None or not cells:
        raise ValueError(f"{path}: no cell table")
    if sum(count for count, _ in cells.values()) != total[0]:
        raise ValueError(f"{path}: the cell lines do not add up to the total of {total[0]}")
    return cells, total


def flavour(name):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
    return FLAVOURS[match.group(1)] if match else "macro"


def summarize(cells):
    summary = {"cells": 0, "area": 0.0, "sequential": 0, "buffers": 0, "macros": 0,
               "LVT": 0, "RVT": 0, "SLVT": 0}
    for name, (count, area) in cells.items():
        summary["cells"] += count
        summary["area"] += area
        kind = flavour(name)
        if kind == "macro":
            summary["macros"] += count
            continue
        summary[kind] += count
        if name.startswith(SEQUENTIAL):
            summary["sequential"] += count
        elif name.startswith(BUFFERS):
            summary["buffers"] += count
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="flat cell-usage report")
    parser.add_argument("--slvt-max", type=float, default=28.0,
                        help="largest SLVT share of the standard cells, in percent")
    args = parser.parse_args()

    try:
        cells, _ = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"count_cells: {error}", file=sys.stderr)
        return 2

    summary = summarize(cells)
    standard = summary["cells"] - summary["macros"]
    if standard == 0:
        print("count_cells: the report holds no standard cell", file=sys.stderr)
        return 2
    slvt_share = 100.0 * summary["SLVT"] / standard

    print(f"cells        {summary['cells']}")
    print(f"logic cells  {standard - summary['buffers']} (without buffers, inverters and ties)")
    print(f"sequential   {summary['sequential']}")
    print(f"macros       {summary['macros']}")
    print(f"area_um2     {summary['area']:.1f}")
    for kind in ("LVT", "RVT", "SLVT"):
        print(f"{kind:<12} {summary[kind]} ({100.0 * summary[kind] / standard:.1f}%)")

    if slvt_share > args.slvt_max:
        print(f"FAIL: SLVT is {slvt_share:.1f}% of the standard cells, over {args.slvt_max}%")
        return 1
    print(f"PASS: SLVT is {slvt_share:.1f}% of the standard cells, at most {args.slvt_max}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
