#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from checklib import result
from count_cells import flavour

NAME = "slvt_share"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_def(path):
    """Masters of the COMPONENTS section, and the design's name."""
    design = None
    masters = Counter()
    declared = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "COMPONENTS":
            inside, declared = True, int(words[1])
        elif inside and words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            masters[DEF_COMPONENT.match(line).group(2)] += 1
    if design is None or declared is None:
        raise ValueError(f"{path}: no DESIGN or COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return design, masters


def read_verilog(path):
    """Masters of a flat netlist of one module."""
    design = None
    masters = Counter()
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("//"):
            continue
        if words[0] == "module":
            if design is not None:
                raise ValueError(f"{path}: more than one module")
            design = re.match(r"module\s+(\w+)", line.strip()).group(1)
            continue
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_WORDS:
            masters[match.group(1)] += 1
    if design is None or not masters:
        raise ValueError(f"{path}: no module with instances")
    return design, masters


def flatten(name, designs, seen=()):
    """Standard cells of a design, with each hardened block's cells counted in."""
    if name in seen:
        raise ValueError(f"{name} contains itself")
    cells = Counter()
    for master, count in designs[name].items():
        if master in designs:
            for inner, inner_count in flatten(master, designs, seen + (name,)).items():
                cells[inner] += count * inner_count
        else:
            cells[master] += count
    return cells


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share of the standard cells of placed or routed layouts (DEF) or "
                    "netlists; a block given in a later file is counted at each instance.")
    parser.add_argument("layout", nargs="+", help="DEF or Verilog netlist, the level's own first")
    parser.add_argument("--limit", type=float, default=28.0, help="percent")
    args = parser.parse_args()
    limit = f"{args.limit:g}%"

    designs = {}
    try:
        for path in args.layout:
            reader = read_def if Path(path).suffix == ".def" else read_verilog
            design, masters = reader(path)
            designs[design] = masters
        top = next(iter(designs))
        cells = flatten(top, designs)
    except (OSError, ValueError, AttributeError) as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        return result(NAME, False, "not run", limit)

    counts = Counter()
    for master, count in cells.items():
        if PHYSICAL.match(master):
            counts["physical"] += count
        else:
            counts[flavour(master)] += count
    standard = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    if standard == 0:
        print(f"{NAME}: no standard cell in {', '.join(args.layout)}", file=sys.stderr)
        return result(NAME, False, "not run", limit)
    share = 100.0 * counts["SLVT"] / standard
    print(f"{NAME}: {top}, {standard} standard cells (LVT {counts['LVT']}, RVT {counts['RVT']}, "
          f"SLVT {counts['SLVT']}), {counts['macro']} macros, {counts['physical']} taps and "
          f"fillers left out")
    return result(NAME, share <= args.limit, f"{top} {share:.1f}%", limit)


if __name__ == "__main__":
    sys.exit(main())
