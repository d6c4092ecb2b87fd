#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from checklib import result
from check_floorplan import read_lef

NAME = "floorplan_figures"
NUMBER = re.compile(r"-?\d+")
ROTATED = {"W", "E", "FW", "FE"}


def read_def(path):
    """Units, die, rows and components of a DEF; nets and wires are skipped."""
    layout = {"design": None, "dbu": None, "die": None, "rows": [], "components": {}}
    declared = None
    inside = False
    statement = ""
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        if inside:
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
            place = None
            if status:
                at = words.index(status)
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            layout["components"][words[1].replace("\\", "")] = (words[2], place)
            continue
        words = line.split()
        if words[0] == "DESIGN":
            layout["design"] = words[1]
        elif words[0] == "UNITS":
            layout["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            layout["die"] = [int(value) for value in NUMBER.findall(line)][:4]
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y, step_x, step_y = (int(words[i]) for i in (7, 9, 11, 12))
            layout["rows"].append((x, y, count_x, count_y, step_x, step_y))
        elif words[0] == "COMPONENTS":
            inside, declared = True, int(words[1])
        elif words[0] == "NETS":
            break
    if layout["dbu"] is None or layout["die"] is None or declared is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if len(layout["components"]) != declared:
        raise ValueError(f"{path}: {len(layout['components'])} components read, {declared} "
                         "declared")
    return layout


def box_of(place, size, dbu):
    x, y, orient = place
    width, height = (size[1], size[0]) if orient in ROTATED else size
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def core_box(layout, masters, row_height):
    """The rows and the macros between them."""
    dbu = layout["dbu"]
    boxes = [(x, y, x + count_x * max(step_x, 1), y + round(row_height * dbu))
             for x, y, count_x, _, step_x, _ in layout["rows"]]
    for name, (master, place) in layout["components"].items():
        if masters[master]["class"].startswith("BLOCK") and place:
            boxes.append(box_of(place, masters[master]["size"], dbu))
    if not boxes:
        raise ValueError("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def block_figures(layout, masters, target, tolerance, aspect_max):
    dbu = layout["dbu"]
    site_height = min(size[1] for size in
                      (m["size"] for m in masters.values() if m["class"].startswith("CORE")))
    core = core_box(layout, masters, site_height)
    area = 0.0
    for master, _ in layout["components"].values():
        if not masters[master]["class"].startswith(("CORE SPACER", "CORE ANTENNA")):
            width, height = masters[master]["size"]
            area += width * height
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    utilization = 100.0 * area / (width * height)
    die = layout["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    aspect = max(die_width, die_height) / min(die_width, die_height)
    print(f"{NAME}: die {die_width:.3f} x {die_height:.3f} um, core {width:.3f} x {height:.3f} "
          f"um, cells, taps and macros {area:.1f} um2")
    passed = abs(utilization - target) <= tolerance and aspect <= aspect_max + 1e-9
    figure = f"{layout['name']} utilization {utilization:.1f}%, aspect {aspect:.2f}:1"
    limit = f"{target:g}% +-{tolerance:g}, aspect {aspect_max:g}:1"
    return passed, figure, limit


def channels(layout, masters, partition, channel_max):
    """Clear gaps between facing partitions with nothing of theirs in between."""
    dbu = layout["dbu"]
    boxes = {name: box_of(place, masters[master]["size"], dbu)
             for name, (master, place) in layout["components"].items()
             if master == partition and place}
    if len(boxes) < 2:
        raise ValueError(f"fewer than two placed instances of {partition}")
    gaps = []
    for first, a in boxes.items():
        for second, b in boxes.items():
            if first >= second:
                continue
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y <= 0:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = (low[3], high[1], max(a[0], b[0]), min(a[2], b[2]), "y")
            elif overlap_y > 0 and overlap_x <= 0:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gap = (low[2], high[0], max(a[1], b[1]), min(a[3], b[3]), "x")
            else:
                continue
            start, end, side_low, side_high, axis = gap
            between = any(
                (c[1] < end and c[3] > start and c[0] < side_high and c[2] > side_low)
                if axis == "y" else
                (c[0] < end and c[2] > start and c[1] < side_high and c[3] > side_low)
                for other, c in boxes.items() if other not in (first, second))
            if not between:
                gaps.append(((end - start) / dbu, first, second))
    if not gaps:
        raise ValueError(f"no channel between instances of {partition}")
    widest = max(gaps)
    narrowest = min(gaps)
    print(f"{NAME}: {len(gaps)} channels between {len(boxes)} {partition} partitions, "
          f"{narrowest[0]:.3f} to {widest[0]:.3f} um, widest between {widest[1]} and {widest[2]}")
    figure = f"{layout['name']} channel {widest[0]:.3f} um"
    return widest[0] <= channel_max + 1e-9, figure, f"{channel_max:g} um"


def main():
    parser = argparse.ArgumentParser(
        description="Utilization and aspect of a hardened block, or the channels between the "
                    "partitions of a top, from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--utilization", type=float, default=54.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percentage points")
    parser.add_argument("--aspect-max", type=float, default=2.0)
    parser.add_argument("--partition", help="master of the partitions; measures channels")
    parser.add_argument("--channel-max", type=float, default=12.0, help="um")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        layout = read_def(args.def_file)
        layout["name"] = f"{layout['design']} {Path(args.def_file).stem}"
        unknown = sorted({master for master, _ in layout["components"].values()
                          if master not in masters})
        if unknown:
            raise ValueError(f"no LEF view of {', '.join(unknown[:5])}")
        if args.partition:
            passed, figure, limit = channels(layout, masters, args.partition, args.channel_max)
        else:
            passed, figure, limit = block_figures(layout, masters, args.utilization,
                                                  args.tolerance, args.aspect_max)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        return result(NAME, False, "not run", "the plan's floorplan")
    return result(NAME, passed, figure, limit)


if __name__ == "__main__":
    sys.exit(main())
