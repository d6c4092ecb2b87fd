#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

from checklib import cannot_run, result

NAME = "cell_kinds"

KINDS = (
    "logic",
    "latches",
    "clock gates",
    "rebuilt logic",
    "tie cells",
    "port buffers",
    "design-rule repair",
    "rebuffering",
    "hold repair",
    "clock tree",
    "clock spine",
    "scan stitch buffers",
    "scan lockup latches",
    "ECO",
    "spares",
    "macros",
    "taps and end caps",
    "fillers and decaps",
    "physical-only, other",
    "unclassified",
)
PHYSICAL = ("taps and end caps", "fillers and decaps", "physical-only, other")

# LAYOUT NAMES
# Each stage names the cells that it adds. A rule holds only where the master fits too, so that a
# flop that happens to be called input3 stays unclassified.
BUFFER = r"(BUF|INV|HB|CKINV)"
ANY = r"."
NAME_RULES = tuple((kind, re.compile(name), re.compile(master)) for kind, name, master in (
    ("rebuilt logic", r"(remap|clone)\d+", ANY),
    ("port buffers", r"(input|output)\d+", BUFFER),
    ("design-rule repair", r"(max_length|max_cap|max_fanout|load_slew|wire|fanout)\d+", BUFFER),
    ("rebuffering", r"(rebuffer|split)\d+", BUFFER),
    ("hold repair", r"hold\d+", BUFFER),
    ("clock tree", r"(clkbuf|clkload|delaybuf)_?\S+", BUFFER),
    ("clock tree", r"sram_clock_buffer_\d+(_delay_\d+)?", BUFFER),
    ("clock tree", r"balance_\S+_\d+", BUFFER),
    ("ECO", r"eco_buffer_\d+", BUFFER),
    ("ECO", r"spine_trim_\d+\S*", BUFFER),
    ("clock gates", r"spine_gate_copy_\d+", r"ICG"),
    ("clock gates", r"\S+_lane_\d+", r"ICG"),
    ("clock spine", r"spine_\S+", BUFFER),
    ("scan stitch buffers", r"scan_(enable_buffer_\d+_\d+|out_buffer_\d+)", BUFFER),
    ("scan lockup latches", r"scan_lockup_\d+", r"(DLL|DHL)"),
))
LATCH = re.compile(r"(DLL|DHL|DLH)")
CLOCK_GATE = re.compile(r"ICG")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


class InputError(Exception):
    pass


def read_lefs(paths):
    """Class and area of every MACRO, in um2."""
    macros = {}
    for path in paths:
        name = None
        definitions = False
        pin = None
        lef_class = None
        size = None
        with open(path) as lef:
            lines = lef.readlines()
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = False
                elif words[0] == "MACRO" and len(words) > 1 and not definitions:
                    name, pin, lef_class, size = words[1], None, None, None
                continue
            if pin is not None:
                if words == ["END", pin]:
                    pin = None
                continue
            # A pin's ports can have a CLASS of their own.
            if words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "CLASS":
                lef_class = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                try:
                    size = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE of {name}")
            elif words[0] == "END" and words[1:2] == [name]:
                if lef_class is None or size is None:
                    raise InputError(f"{path}: MACRO {name} has no CLASS or SIZE")
                known = macros.get(name)
                if known and known != (lef_class, size):
                    raise InputError(f"{path}: MACRO {name} differs from an earlier LEF")
                macros[name] = (lef_class, size)
                name = None
        if name is not None:
            raise InputError(f"{path}: MACRO {name} has no END")
    if not macros:
        raise InputError("no MACRO in the LEF files")
    return macros


def read_netlist(path):
    """Module name and instance masters of a flat netlist."""
    design = None
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "module":
                if design is not None:
                    raise InputError(f"{path}: more than one module, the netlist must be flat")
                match = re.match(r"module\s+([\w$]+)", line.strip())
                if not match:
                    raise InputError(f"{path}: unparsed module line: {line.strip()}")
                design = match.group(1)
                continue
            match = VERILOG_INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in cells:
                    raise InputError(f"{path}: instance {name} appears twice")
                cells[name] = match.group(1)
    if design is None or not cells:
        raise InputError(f"{path}: no module with instances")
    return design, cells


def components(path):
    """Design name, declared count, and (name, master) of each component, read as a stream."""
    design = None
    declared = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                design = words[1]
            elif words[:1] == ["COMPONENTS"]:
                try:
                    declared = int(words[1])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed COMPONENTS line")
                break
        if declared is None:
            raise InputError(f"{path}: no COMPONENTS section")
        yield design, declared

        statement = []
        start = None
        for number, line in enumerate(layout, number + 1):
            words = line.split()
            if not words:
                continue
            if not statement:
                if words[:2] == ["END", "COMPONENTS"]:
                    return
                if words[0] != "-":
                    raise InputError(f"{path}:{number}: unparsed component: {line.strip()}")
                start = number
            elif words[0] == "-":
                raise InputError(f"{path}:{start}: component with no closing semicolon")
            statement.extend(words)
            if statement[-1].endswith(";"):
                words = " ".join(statement)[:-1].split()
                if len(words) < 3:
                    raise InputError(f"{path}:{start}: unparsed component: {' '.join(statement)}")
                yield words[1].replace("\\", ""), words[2]
                statement = []
        where = f" in the component from line {start}" if statement else ""
        raise InputError(f"{path}: the COMPONENTS section has no END{where}")


def kind_of(name, master, lef_class, netlist):
    if lef_class.startswith("BLOCK"):
        return "macros"
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return "taps and end caps"
    if lef_class == "CORE SPACER":
        return "fillers and decaps"
    if lef_class in ("CORE ANTENNACELL", "CORE FEEDTHRU", "RING") or lef_class.startswith("COVER"):
        return "physical-only, other"
    if re.fullmatch(r"spare_\d+_(\d+|tie)", name):
        return "spares"
    if name in netlist:
        if LATCH.match(master):
            return "latches"
        if CLOCK_GATE.match(master):
            return "clock gates"
        return "logic"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie cells"
    for kind, name_rule, master_rule in NAME_RULES:
        if name_rule.fullmatch(name) and master_rule.match(master):
            return kind
    return "unclassified"


def classify(path, macros, netlist, module):
    stream = components(path)
    design, declared = next(stream)
    if module is not None and design != module:
        raise InputError(f"{path}: design {design}, but the netlist is of {module}")
    counts = dict.fromkeys(KINDS, 0)
    areas = dict.fromkeys(KINDS, 0.0)
    unclassified = []
    names = set()
    found = 0
    for name, master in stream:
        if master not in macros:
            raise InputError(f"{path}: {name} is a {master}, which no LEF file gives")
        if name in names:
            raise InputError(f"{path}: component {name} appears twice")
        names.add(name)
        lef_class, area = macros[master]
        kind = kind_of(name, master, lef_class, netlist)
        counts[kind] += 1
        areas[kind] += area
        found += name in netlist
        if kind == "unclassified":
            unclassified.append((name, master))
    total = sum(counts.values())
    if total != declared:
        raise InputError(f"{path}: {total} components read, {declared} declared")
    return {"design": design, "counts": counts, "areas": areas, "total": total,
            "unclassified": unclassified, "found": found}


def synthesized(cells, macros):
    counts = dict.fromkeys(KINDS, 0)
    areas = dict.fromkeys(KINDS, 0.0)
    for name, master in cells.items():
        if master not in macros:
            raise InputError(f"netlist cell {name} is a {master}, which no LEF file gives")
        lef_class, area = macros[master]
        kind = kind_of(name, master, lef_class, cells)
        counts[kind] += 1
        areas[kind] += area
    return {"label": "synthesized", "counts": counts, "areas": areas, "total": len(cells)}


def functional(column, figure="counts"):
    """Cells less macros and physical-only cells, the count that the size figures compare."""
    values = column[figure]
    return sum(values.values()) - values["macros"] - sum(values[kind] for kind in PHYSICAL)


def label_of(path, design):
    path = Path(path)
    return path.parent.name if path.stem == design else path.stem


def shown_kinds(columns):
    return [kind for kind in KINDS
            if kind == "unclassified" or any(column["counts"][kind] for column in columns)]


def print_text(columns):
    width = max(10, *(len(column["label"]) for column in columns)) + 2
    for figure, heading, digits in (("counts", "cells", 0), ("areas", "area (um2)", 1)):
        print(f"{heading:<22}" + "".join(f"{column['label']:>{width}}" for column in columns))
        for kind in shown_kinds(columns):
            print(f"{kind:<22}" + "".join(f"{column[figure][kind]:>{width},.{digits}f}"
                                          for column in columns))
        print(f"{'total':<22}" + "".join(f"{sum(column[figure].values()):>{width},.{digits}f}"
                                         for column in columns))
        print()


def print_rst(columns):
    """Counts of every column, and the areas of the last."""
    last = columns[-1]
    areas = last["areas"]
    rows = [("kind", [column["label"] for column in columns] + [f"{last['label']} area (um2)"])]
    rows += [(kind, [f"{column['counts'][kind]:,}" for column in columns] +
              [f"{areas[kind]:,.1f}"]) for kind in shown_kinds(columns)]
    rows.append(("all components", [f"{column['total']:,}" for column in columns] +
                 [f"{sum(areas.values()):,.1f}"]))
    rows.append(("less macros and physical-only", [f"{functional(column):,}" for column in columns]
                 + [f"{functional(last, 'areas'):,.1f}"]))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for first, cells in rows:
        print(f"   * - {first}")
        for cell in cells:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser(
        description="Cells of a level's layouts (DEF) by kind, from instance names and masters, "
                    "with counts and areas. Several DEFs of one level give one column each.")
    parser.add_argument("layouts", nargs="+", help="DEF files, earliest stage first")
    parser.add_argument("--netlist", help="the level's synthesized netlist, flat")
    parser.add_argument("--lef-dir", help="folder of cell and macro LEFs "
                        "(default $FLOW_HOME/platforms/asap7/lef)")
    parser.add_argument("--lef", action="append", default=[],
                        help="a further LEF, such as a hardened block's abstract")
    parser.add_argument("--labels", help="column names, comma-separated")
    parser.add_argument("--max-unclassified", type=int, default=0,
                        help="unclassified cells allowed in each layout")
    parser.add_argument("--list-limit", type=int, default=50,
                        help="unclassified cells listed for each layout")
    parser.add_argument("--rst", action="store_true",
                        help="print the counts, and the last layout's areas, as a "
                        "reStructuredText list-table")
    args = parser.parse_args()
    limit = str(args.max_unclassified)

    lef_dir = args.lef_dir
    if lef_dir is None and os.environ.get("FLOW_HOME"):
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    if lef_dir is None:
        return cannot_run(NAME, "no --lef-dir given and FLOW_HOME is not set", limit)
    if not Path(lef_dir).is_dir():
        return cannot_run(NAME, f"no LEF folder {lef_dir}", limit)
    lefs = sorted(Path(lef_dir).glob("*.lef")) + [Path(lef) for lef in args.lef]
    labels = args.labels.split(",") if args.labels else None
    if labels and len(labels) != len(args.layouts):
        return cannot_run(NAME, f"{len(labels)} labels for {len(args.layouts)} layouts", limit)

    try:
        macros = read_lefs(lefs)
        module, cells, synthesis = None, {}, None
        if args.netlist:
            module, cells = read_netlist(args.netlist)
            synthesis = synthesized(cells, macros)
        columns = []
        for index, path in enumerate(args.layouts):
            layout = classify(path, macros, cells, module)
            layout["path"] = path
            layout["label"] = labels[index] if labels else label_of(path, layout["design"])
            columns.append(layout)
    except (OSError, InputError, UnicodeDecodeError) as error:
        return cannot_run(NAME, error, limit)

    table = ([synthesis] if synthesis else []) + columns
    if args.rst:
        print_rst(table)
    else:
        print_text(table)

    for layout in columns:
        print(f"{layout['label']}: {layout['path']}, {layout['total']} components, "
              f"{functional(layout)} less macros and physical-only")
        if synthesis:
            base = functional(synthesis)
            growth = f"{100.0 * (functional(layout) - base) / base:+.1f}%" if base else "-"
            print(f"{layout['label']}: {layout['found']} of the {len(cells)} synthesized cells "
                  f"under their own names, {len(cells) - layout['found']} gone; "
                  f"{base} synthesized less macros, growth {growth}")
        else:
            print(f"{layout['label']}: no netlist given, so synthesized cells are unclassified")
        for name, master in layout["unclassified"][:args.list_limit]:
            print(f"{layout['label']}: unclassified {name} {master}")
        rest = len(layout["unclassified"]) - args.list_limit
        if rest > 0:
            print(f"{layout['label']}: {rest} more unclassified (--list-limit)")

    verdicts = [result(NAME, len(layout["unclassified"]) <= args.max_unclassified,
                       f"{layout['label']} {len(layout['unclassified'])} unclassified", limit)
                for layout in columns]
    return max(verdicts)


if __name__ == "__main__":
    sys.exit(main())
