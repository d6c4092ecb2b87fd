#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from datetime import datetime, timezone
from pathlib import Path

from checklib import ROOT, CheckError, require, result, run_logged
from clock_figures import (CORNERS, PIN_SCRIPT, PINS, ROLES, NoClockTree, export, kept_run,
                           libraries, pin_budgets, pin_figures)

NAME = "crossings_report"
MODES = ("func", "shift")
# Shift mode is timed with the constant taken off the test port. Held at 1, it leaves every gated
# register on the falling edge alone, and in the lane, where every register is gated, the port
# delays' helper then refuses to place the port delays at all.
RUNS = {"func": "func", "shift_open": "shift"}
CLOCK = re.compile(r"^CLOCK name=(\S+) present=([01])(?: period=([\d.]+) generated=([01]))?$")
GROUP = re.compile(r"^GROUP from=(\S+) to=(\S+) side=(max|min) endpoints=(\d+) scan=(\d+) "
                   r"ports=(\d+)(?: worst=(-?[\d.]+) start=(\S+) end=(\S+))?$")
SKEW = re.compile(r"^SKEW from=(\S+) to=(\S+) pairs=(\d+) other_ends=(\d+)"
                  r"(?: skew=(-?[\d.]+) launch=(\S+) capture=(\S+))?$")
EXCEPTION = re.compile(r"^EXCEPTION line=(\d+) command=(\S+) from=(\S+) through=(\S+) to=(\S+) "
                       r"groups=(\S+)$")
ENDPOINT = re.compile(r"^ENDPOINT from=(\S+) to=(\S+) pin=(\S+)$")
OPENED = re.compile(r"^OPENED port=(\S+) gates=(\d+) others=(\d+)$")
TAGS = ("CLOCK", "GROUP", "ENDPOINT", "SKEW", "EXCEPTION", "OPENED", "PINS", "CROSSINGS")
EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                      "set_clock_groups")
ASSERTION = re.compile(r"^\s*(\w+)\s*:\s*(?:assert|assume)\s+property\b", re.MULTILINE)
PROOF = re.compile(r"\bprov(?:ed|en|es)\b|\bproof\b", re.IGNORECASE)


# RUNS
def stage_of(database):
    stamp = datetime.fromtimestamp(Path(database).stat().st_mtime, timezone.utc)
    return f"{Path(database).stem} stage of {stamp:%Y-%m-%d %H:%M} UTC ({database})"


def session(args, corner, mode, netlists, spefs, work):
    """One timer run of the flat design, kept while its inputs are unchanged."""
    log = work / f"{corner}_{mode}.log"
    sdc = ROOT / args.sdc[RUNS[mode]]
    script = ROOT / "scripts" / "crossings_report.tcl"
    require([sdc, script, *netlists, *(spef for _, spef in spefs)])
    blocks = [block.partition("=")[0] for block in args.block] if args.pin_clocks else []
    environment = [f"LIBS={' '.join(map(str, libraries(args.platform, corner)))}",
                   f"NETLISTS={' '.join(map(str, netlists))}", f"LEVEL={args.level}",
                   f"SDC={sdc}", f"SPEFS={' '.join(f'{path} {spef}' for path, spef in spefs)}",
                   f"CLOCKS={' '.join(args.clocks)}", f"SKEW={int(mode == 'func')}",
                   f"OPEN_GATES={' '.join(args.gate_test_port) if mode == 'shift_open' else ''}",
                   f"SIGNOFF_ROLE={ROLES[corner.lower()]}",
                   f"ROOT_PERIOD_PS={os.environ.get('ROOT_PERIOD_PS', '')}",
                   f"PIN_CLOCKS={' '.join(args.pin_clocks)}", f"PIN_BLOCKS={' '.join(blocks)}"]
    # The lane's constraints source its pin-arrival budget, which takes the corner's role.
    inputs = [*netlists, *(spef for _, spef in spefs), sdc, script, PIN_SCRIPT,
              ROOT / "constraints" / "cpe_lane.pins.tcl", ROOT / "constraints" / "grade.tcl"]
    recorded = kept_run(log, inputs, environment, script, "CROSSINGS done")
    if recorded is not None:
        return recorded
    status, output = run_logged(["env", *environment, *shlex.split(args.sta), script], log,
                                args.timeout, cwd=ROOT)
    if status != 0 or "CROSSINGS done" not in output:
        log.rename(log.with_suffix(".failed"))
        raise CheckError(f"timer at {corner} in {mode} mode ended with {status}, see "
                         f"{log.with_suffix('.failed')}")
    return output


def parse(output, corner, mode):
    run = {"clocks": {}, "groups": {}, "endpoints": {}, "skew": {}, "exceptions": [],
           "opened": {}, "pins": []}
    done = False
    for line in output.splitlines():
        if not line.startswith(TAGS):
            continue
        if line == "CROSSINGS done":
            done = True
        elif match := CLOCK.match(line):
            name, present, period, generated = match.groups()
            run["clocks"][name] = float(period) if present == "1" else None
            if generated == "1":
                run.setdefault("generated", []).append(name)
        elif match := GROUP.match(line):
            source, target, side, endpoints, scan, ports, worst, start, end = match.groups()
            run["groups"][(source, target, side)] = {
                "endpoints": int(endpoints), "scan": int(scan), "ports": int(ports),
                "worst": None if worst is None else float(worst), "start": start, "end": end}
        elif match := ENDPOINT.match(line):
            source, target, pin = match.groups()
            run["endpoints"].setdefault((source, target), set()).add(pin)
        elif match := SKEW.match(line):
            source, target, pairs, others, skew, launch, capture = match.groups()
            run["skew"][(source, target)] = {
                "pairs": int(pairs), "others": int(others),
                "skew": None if skew is None else float(skew), "launch": launch,
                "capture": capture}
        elif match := OPENED.match(line):
            port, gates, others = match.groups()
            run["opened"][port] = (int(gates), int(others))
        elif match := PINS.match(line):
            run["pins"].append(pin_figures(match))
        elif match := EXCEPTION.match(line):
            number, command, source, through, target, groups = match.groups()
            run["exceptions"].append({"line": int(number), "command": command, "from": source,
                                      "through": through, "to": target, "groups": groups})
        else:
            raise CheckError(f"timer at {corner} in {mode} mode: unparsed line: {line}")
    if not done:
        raise CheckError(f"timer at {corner} in {mode} mode: no closing line")

    present = [name for name, period in run["clocks"].items() if period is not None]
    for source in present:
        for target in present:
            for side in ("max", "min"):
                if (source, target, side) not in run["groups"]:
                    raise CheckError(f"timer at {corner} in {mode} mode: no {side} paths line "
                                     f"from {source} to {target}")
            listed = len(run["endpoints"].get((source, target), ()))
            if source != target and listed != run["groups"][(source, target, "max")]["endpoints"]:
                raise CheckError(f"timer at {corner} in {mode} mode: {listed} endpoints listed "
                                 f"from {source} to {target}, against the count of its group")
            if mode == "func" and source != target and (source, target) not in run["skew"]:
                raise CheckError(f"timer at {corner} in {mode} mode: no skew line from {source} "
                                 f"to {target}")
    return run


def check_pins(runs, pin_clocks):
    """Every functional run has the pin arrivals asked for, at the same blocks, and no other
    run has any."""
    blocks = set()
    for (corner, mode), run in sorted(runs.items()):
        if not pin_clocks or mode != "func":
            if run["pins"]:
                raise CheckError(f"timer at {corner} in {mode} mode: pin arrivals that were not "
                                 f"asked for")
            continue
        if not run["pins"]:
            raise CheckError(f"timer at {corner} in {mode} mode: no pin arrivals, though "
                             f"{' and '.join(pin_clocks)} were asked for")
        names = []
        for block, first, second, *_ in run["pins"]:
            if [first, second] != pin_clocks:
                raise CheckError(f"timer at {corner} in {mode} mode: pin arrivals at {block} of "
                                 f"{first} and {second}, against {' and '.join(pin_clocks)} "
                                 f"asked for")
            names.append(block)
        if len(set(names)) != len(names):
            raise CheckError(f"timer at {corner} in {mode} mode: a block with two pin arrival "
                             f"lines")
        blocks.add(tuple(sorted(names)))
    if len(blocks) > 1:
        raise CheckError("the corners give pin arrivals at different blocks")


# CONSTRAINTS
def balanced(text):
    depth = {"{": 0, "[": 0}
    closing = {"}": "{", "]": "["}
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in depth:
            depth[character] += 1
        elif character in closing:
            depth[closing[character]] -= 1
    return all(value <= 0 for value in depth.values())


def sdc_commands(path):
    """Commands of an SDC as the timer reads them, by their first and last line."""
    lines = Path(path).read_text().splitlines()
    found = []
    text, first = "", None
    for number, line in enumerate(lines, start=1):
        if first is None:
            first = number
        text += line + "\n"
        comment = text.lstrip().startswith("#")
        if not line.endswith("\\") and (comment or balanced(text)):
            found.append((first, number, text.replace("\\\n", " ").strip()))
            text, first = "", None
    return lines, found


def reason_for(lines, first, taken):
    """The comment above an exception, past the lines that only set its variables."""
    reason = []
    index = first - 2
    while index >= 0:
        line = lines[index].strip()
        if not line:
            break
        if line.startswith("#"):
            body = line.lstrip("#").strip()
            if not body or body == body.upper():
                break
            reason.insert(0, body)
        elif reason or index + 1 in taken:
            break
        index -= 1
    return " ".join(reason)


def tokens(side):
    return [] if side == "-" else re.split(r"[,+]", side)


def token_clock(token):
    if "@" in token:
        return token.split("@", 1)[1]
    return None if ":" in token else token


def classify(exception, related):
    clocks = [token_clock(token) for side in ("from", "through", "to", "groups")
              for token in tokens(exception[side])]
    if any(clock and clock not in related for clock in clocks):
        return "asynchronous"
    if exception["command"] == "set_clock_groups":
        return "related"
    if all(exception[side] == "-" or any(token_clock(token) in related
                                         for token in tokens(exception[side]))
           for side in ("from", "to")):
        return "related"
    return "other"


def exceptions_of(run, sdc, related, testbench):
    lines, commands = sdc_commands(sdc)
    by_end = {last: (first, text) for first, last, text in commands}
    taken = {number for first, last, text in commands if text.startswith(EXCEPTION_COMMANDS)
             for number in range(first, last + 1)}
    assertions = set(ASSERTION.findall(Path(testbench).read_text()))
    found = []
    for exception in run["exceptions"]:
        if exception["line"] not in by_end:
            raise CheckError(f"{sdc}: no command ends on line {exception['line']}")
        first, text = by_end[exception["line"]]
        if not text.startswith(exception["command"]):
            raise CheckError(f"{sdc}: line {first} is not the {exception['command']} the timer "
                             f"read")
        if any(token == "unknown" for side in ("from", "through", "to", "groups")
               for token in tokens(exception[side])):
            raise CheckError(f"{sdc}: line {first} names an object the timer cannot find")
        reason = reason_for(lines, first, taken)
        kind = classify(exception, related)
        backing = None
        if kind == "related":
            named = [word for word in re.findall(r"\w+", reason) if word in assertions]
            if named:
                backing = "testbench assertion " + ", ".join(sorted(set(named)))
            elif PROOF.search(reason):
                backing = "proof named in the comment (not checked here)"
        found.append({**exception, "first": first, "text": " ".join(text.split()),
                      "reason": reason, "kind": kind, "backing": backing})
    return found


# REPORT
def table(headers, rows, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [headers, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(text):
    return f"``{text}``" if text else ""


def side_text(side):
    if side == "-":
        return "any"
    return ", ".join(token.replace("port:", "port ").replace("@", " on ")
                     .replace("cell:", "cell ") for token in tokens(side))


def slack(figure):
    return "none" if figure is None else f"{figure:.1f}"


def report(args, runs, exceptions, origin, budgets):
    func = {corner: runs[(corner, "func")] for corner in CORNERS}
    periods = func["ss"]["clocks"]
    related = [name for name in args.clocks if periods.get(name) is not None]
    misses = []
    within = []

    title = f"{args.level} clock crossings"
    run_line = f"Run: {origin[0]}"
    if len(origin) > 1:
        run_line += ", with " + ", ".join(origin[1:])
    lines = [title, "=" * len(title), "", run_line + ".", ""]
    lines += [f"Generated by scripts/crossings_report.py (``make crossings-report-{args.level}``)"
              f" and not edited by hand.", ""]
    clock_list = [f"{name} ({periods[name]:.3f} ps)" for name in related]
    text = (f"The related clocks of {args.level} are {', '.join(clock_list[:-1])} and "
            f"{clock_list[-1]}.")
    generated = [name for name in func["ss"].get("generated", []) if name in related]
    if generated:
        text += (f" {' and '.join(generated)} {'is a' if len(generated) == 1 else 'are'} "
                 f"generated clock{'' if len(generated) == 1 else 's'} in the constraints.")
    text += " The timer reads the flat netlist and the extracted parasitics of the routed database"
    if len(origin) > 1:
        text += ", with each hardened block's own netlist and parasitics under its instances"
    text += (f", at the SS and FF libraries, with the functional constraints "
             f"({args.sdc['func']}). Clock trees are propagated. Times are in ps.")
    lines += [text, ""]

    # PATH GROUPS
    lines += ["Path groups", "-----------", ""]
    lines += ["Each row counts the endpoints captured by the second clock on paths launched by "
              "the first, once each, with the worst setup and hold path. Scan-in pins keep their "
              "setup and hold checks in functional mode, so they are timed and counted, and "
              "their share is given.", ""]
    rows = []
    for source in related:
        for target in related:
            for corner in CORNERS:
                setup = func[corner]["groups"][(source, target, "max")]
                hold = func[corner]["groups"][(source, target, "min")]
                for side, group in (("setup", setup), ("hold", hold)):
                    if group["worst"] is None or group["worst"] >= 0:
                        continue
                    text = (f"{side} slack {group['worst']:.1f} ps from {source} to {target} at "
                            f"{corner.upper()}, at {group['end']}")
                    if source == target:
                        within.append(text)
                    else:
                        misses.append(text)
                rows.append([source, target, corner.upper(), str(setup["endpoints"]),
                             str(setup["scan"]), slack(setup["worst"]),
                             literal(setup["start"]), literal(setup["end"]),
                             slack(hold["worst"]), literal(hold["start"]),
                             literal(hold["end"])])
    lines += table(["launch", "capture", "corner", "endpoints", "scan-in", "setup",
                    "setup start", "setup end", "hold", "hold start", "hold end"], rows)

    # SKEW
    lines += ["Skew at the crossing registers", "------------------------------", ""]
    lines += ["Skew is the capture register's clock arrival less the launch register's, without "
              "derates, over every register pair on a timed crossing path (the launch registers "
              "come from the fan-in of each capture register, not only from its worst path). "
              f"The worst magnitude is held to the specification's {args.skew_max:g} ps at both "
              f"corners.", ""]
    rows = []
    worst = None
    for source in related:
        for target in related:
            if source == target:
                continue
            for corner in CORNERS:
                skew = func[corner]["skew"][(source, target)]
                if skew["skew"] is None:
                    state = "no register pair"
                else:
                    over = abs(skew["skew"]) > args.skew_max
                    state = "over the limit" if over else "within"
                    if over:
                        misses.append(f"skew {skew['skew']:.1f} ps from {source} to {target} at "
                                      f"{corner.upper()}, {skew['launch']} to {skew['capture']}")
                    if worst is None or abs(skew["skew"]) > abs(worst[0]):
                        worst = (skew["skew"], source, target, corner)
                rows.append([source, target, corner.upper(), str(skew["pairs"]),
                             "" if skew["skew"] is None else f"{skew['skew']:.1f}",
                             literal(skew["launch"]), literal(skew["capture"]), state])
    lines += table(["launch", "capture", "corner", "register pairs", "skew", "launch register",
                    "capture register", "result"], rows)
    others = {(source, target): func["ss"]["skew"][(source, target)]["others"]
              for source in related for target in related if source != target}
    gated = [f"{count} from {source} to {target}" for (source, target), count in others.items()
             if count]
    if gated:
        lines += ["Crossing endpoints whose capture is no register (clock gate enables) are in "
                  "the path groups but have no register pair: " + ", ".join(gated) + ".", ""]
    if worst is None:
        misses.append("no register pair crosses between the related clocks")

    # PIN ARRIVALS
    worst_pins = None
    if args.pin_clocks:
        first, second = args.pin_clocks
        lines += ["Pin arrival at the lanes", "------------------------", ""]
        lines += [f"At each lane, the late arrival of either clock at the loads of its pin "
                  f"({first} or {second}) is set against the early arrival of the other, both "
                  f"derated, and the common path is credited up to the pin where the two clocks "
                  f"part (the common pin). The worse of the two figures is held to the lane's "
                  f"pin-arrival budget for the corner's role, as {args.pin_budgets} sets it.", ""]
        for corner in CORNERS:
            role = ROLES[corner]
            budget = budgets[role]
            rows = []
            for block, _, _, first_later, second_later, common in func[corner]["pins"]:
                figure = max(first_later, second_later)
                over = figure > budget
                if over:
                    misses.append(f"pin arrival {figure:.1f} ps at {block} at {corner.upper()}, "
                                  f"over the {role} budget of {budget:g} ps")
                if worst_pins is None or figure > worst_pins[0]:
                    worst_pins = (figure, block, corner, budget)
                rows.append([literal(block), f"{first_later:.1f}", f"{second_later:.1f}",
                             f"{figure:.1f}", f"{budget:g}", literal(common),
                             "over the budget" if over else "within"])
            lines += table(["lane", f"{first} late against {second} early",
                            f"{second} late against {first} early", "worst", "budget",
                            "common pin", "result"], rows, f"{corner.upper()}, {role} budget")

    # EXCEPTIONS
    lines += ["Exceptions between the related clocks", "-------------------------------------", ""]
    between = [item for item in exceptions["func"] if item["kind"] == "related"]
    if not between:
        lines += [f"The functional constraints hold no multicycle path, false path, delay bound "
                  f"or clock group between {', '.join(related[:-1])} and {related[-1]}, so "
                  f"every crossing between them is timed as a single-cycle path from the "
                  f"nearest edges, and no testbench assertion or proof has to stand behind one. "
                  f"The testbench ({args.testbench}) holds {len(exceptions['assertions']) or 'no'} "
                  f"labelled concurrent assertion"
                  f"{'' if len(exceptions['assertions']) == 1 else 's'}.", ""]
    else:
        rows = []
        for item in between:
            if not item["reason"]:
                misses.append(f"{args.sdc['func']} line {item['first']}: no reason given")
            if not item["backing"]:
                misses.append(f"{args.sdc['func']} line {item['first']}: no testbench assertion "
                              f"or proof named")
            rows.append([str(item["first"]), literal(item["text"]), item["reason"] or "none",
                         item["backing"] or "none"])
        lines += table(["line", "command", "reason", "assertion or proof"], rows)

    for kind, heading, empty in (
            ("asynchronous", "Asynchronous crossings",
             "The functional constraints hold no exception towards an unrelated clock."),
            ("other", "Other exceptions",
             "The functional constraints hold no other exception.")):
        lines += [heading, "-" * len(heading), ""]
        chosen = [item for item in exceptions["func"] if item["kind"] == kind]
        if kind == "asynchronous" and chosen:
            lines += ["These exceptions cross to or from a clock outside the related ones and "
                      "are bounded or cut on purpose. The reason is the comment above each "
                      "command in the constraints.", ""]
        if kind == "other" and chosen:
            lines += ["These start at an input that no clock times.", ""]
        if not chosen:
            lines += [empty, ""]
            continue
        rows = []
        for item in chosen:
            if not item["reason"]:
                misses.append(f"{args.sdc['func']} line {item['first']}: no reason given")
            rows.append([str(item["first"]), literal(item["text"]), side_text(item["from"]),
                         side_text(item["to"]), item["reason"] or "none"])
        lines += table(["line", "command", "from", "to", "reason"], rows)

    # SHIFT
    lines += ["Shift mode", "----------", ""]
    opened = runs[("ss", "shift_open")]
    shift_related = [name for name in args.clocks if opened["clocks"].get(name) is not None]
    gates = sum(count for count, _ in opened["opened"].values())
    added = []
    rows = []
    for source in related:
        for target in related:
            before = func["ss"]["groups"][(source, target, "max")]
            after = opened["groups"].get((source, target, "max"))
            new = opened["endpoints"].get((source, target), set()) \
                - func["ss"]["endpoints"].get((source, target), set())
            if source != target and new:
                added.append(f"{len(new)} endpoints from {source} to {target} (such as "
                             f"``{sorted(new)[0]}``)")
            rows.append([source, target, str(before["endpoints"]),
                         "clock not created" if after is None else str(after["endpoints"]),
                         "" if after is None else str(after["scan"])])
    open_total = sum(group["endpoints"] for key, group in opened["groups"].items()
                     if key[2] == "max")
    ports = " and ".join(args.gate_test_port)
    text = [f"The shift constraints ({args.sdc['shift']}) create {', '.join(shift_related)}."]
    text.append(f"Shift mode is timed with the constant taken off {ports}, which drives nothing "
                f"but the SE pins of {gates} clock gates, so that the gates pass the clock as in "
                f"functional mode; the run at SS times {open_total} endpoints on the related "
                f"clocks. With {ports} at 1 the timer takes only the falling clock edge through "
                f"a gate, because the library's arcs for SE at 1 carry no rising edge and "
                f"displace the arc that carries both.")
    if len(shift_related) < 2:
        text.append(f"Only {', '.join(shift_related) or 'no related clock'} is created in shift "
                    f"mode, so shift adds no related-clock crossing.")
    elif added:
        text.append("With the gates open, shift adds related-clock crossings: "
                    + ", ".join(added) + ".")
    else:
        text.append("With the gates open, shift adds no related-clock crossing: at SS every "
                    "endpoint that it times between two related clocks is one that functional "
                    "mode times too.")
    shift_between = [item for item in exceptions["shift"] if item["kind"] == "related"]
    for item in shift_between:
        if not item["reason"] or not item["backing"]:
            misses.append(f"{args.sdc['shift']} line {item['first']}: exception between related "
                          f"clocks without a reason and a testbench assertion or proof")
    text.append(f"The shift constraints hold {len(shift_between) or 'no'} exception"
                f"{'' if len(shift_between) == 1 else 's'} between the related clocks.")
    lines += [" ".join(text), ""]
    lines += table(["launch", "capture", "endpoints, functional", "shift, gates open",
                    "of them scan-in"], rows)
    shift_hold = min(((group["worst"], corner, source, target, group["start"], group["end"])
                      for corner in CORNERS
                      for (source, target, side), group in
                      runs[(corner, "shift_open")]["groups"].items()
                      if side == "min" and group["worst"] is not None), default=None)

    # MISSES
    lines += ["What failed or went unchecked", "-----------------------------", ""]
    for miss in misses:
        lines.append(f"* FAIL {miss}.")
    lines += ["* The TT corner is not run, and both corners use the one extraction of the routed "
              "database.",
              "* Skew is taken at each register's own clock pin, so a crossing into a clock gate "
              "enable or a port has no skew figure.",
              "* A proof named in a comment would be listed, not rerun."]
    if args.block and not args.pin_clocks:
        lines.append("* Pin arrivals at the hardened blocks are not measured, because no pin "
                     "clocks were given.")
    for text in within:
        lines.append(f"* Within one clock, {text}. This report lists it for reference and leaves "
                     f"it to the flat timing check.")
    if shift_hold is not None:
        lines.append(f"* Shift-mode slack is not judged. With the gates open the worst shift hold "
                     f"slack is {shift_hold[0]:.1f} ps at {shift_hold[1].upper()}, from "
                     f"``{shift_hold[4]}`` to ``{shift_hold[5]}`` ({shift_hold[2]} to "
                     f"{shift_hold[3]}).")
    if worst is not None:
        lines += ["", f"The worst skew is {abs(worst[0]):.1f} ps from {worst[1]} to {worst[2]} "
                      f"at {worst[3].upper()}."]
    if worst_pins is not None:
        lines += ["", f"The worst pin arrival is {worst_pins[0]:.1f} ps at {worst_pins[1]} at "
                      f"{worst_pins[2].upper()}, against a budget of {worst_pins[3]:g} ps."]
    return "\n".join(lines) + "\n", misses, worst


def main():
    parser = argparse.ArgumentParser(
        description="Report of the paths, skew and exceptions between related clocks of a "
                    "routed level, timed flat.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--routed", required=True, help="routed database of the level")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCES=DATABASE")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        type=lambda text: tuple(text.split("=", 1)))
    parser.add_argument("--clocks", required=True, type=str.split,
                        help="related clocks, root first")
    parser.add_argument("--gate-test-port", action="append", default=[],
                        help="port that drives only the clock gates' test enables")
    parser.add_argument("--testbench", default="tb/cpe_tb.sv")
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--sta", required=True, help="command of the timer")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skew-max", type=float, default=100.0, help="ps")
    parser.add_argument("--pin-clocks", default=[], type=str.split,
                        help="two clock pins of each hardened block whose arrivals are compared")
    parser.add_argument("--pin-budgets", default="constraints/cpe_lane.pins.tcl",
                        help="file that sets pin_arrival_budgets")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--recorded", help="read the timer logs in this folder instead")
    args = parser.parse_args()
    args.sdc = dict(args.sdc)
    limit = f"{args.skew_max:g} ps"

    try:
        if set(args.sdc) != set(MODES):
            raise CheckError("give --sdc func=FILE and --sdc shift=FILE")
        if not args.gate_test_port:
            raise CheckError("give --gate-test-port for the shift run with open gates")
        require([ROOT / args.testbench, *(ROOT / path for path in args.sdc.values())])
        budgets = {}
        if args.pin_clocks:
            if len(args.pin_clocks) != 2 or not args.block:
                raise CheckError("--pin-clocks takes two clocks and needs the hardened blocks "
                                 "given by --block")
            budgets = pin_budgets(ROOT / args.pin_budgets)
            for corner in CORNERS:
                if ROLES[corner] not in budgets:
                    raise CheckError(f"{args.pin_budgets} gives no budget for the "
                                     f"{ROLES[corner]} corner")
        runs = {}
        if args.recorded:
            origin = [f"timer logs recorded in {args.recorded}"]
            for corner in CORNERS:
                for mode in RUNS:
                    log = Path(args.recorded) / f"{corner}_{mode}.log"
                    require([log])
                    runs[(corner, mode)] = parse(log.read_text(), corner, mode)
        else:
            databases = [block.partition("=")[2] for block in args.block]
            require([args.routed, *databases])
            work = (ROOT / args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            origin = [f"{args.level}, {stage_of(args.routed)}"]
            netlist, spef = export(args.pnr, args.routed, work, args.platform, args.timeout)
            netlists, spefs = [netlist], [("-", spef)]
            for block in args.block:
                instances, _, database = block.partition("=")
                origin.append(f"{instances} from the {stage_of(database)}")
                block_netlist, block_spef = export(args.pnr, database, work, args.platform,
                                                   args.timeout)
                netlists.append(block_netlist)
                spefs.append((instances, block_spef))
            for corner in CORNERS:
                libraries(args.platform, corner)
            for corner in CORNERS:
                for mode in RUNS:
                    output = session(args, corner, mode, netlists, spefs, work)
                    runs[(corner, mode)] = parse(output, corner, mode)

        for corner in CORNERS:
            opened = runs[(corner, "shift_open")]["opened"]
            if sorted(opened) != sorted(args.gate_test_port) or \
                    any(gates == 0 or others for gates, others in opened.values()):
                raise CheckError(f"the shift run with open gates at {corner} took the constant off "
                                 f"{opened or 'no port'}; each port must drive clock gates only")
            absent = [name for name in args.clocks
                      if runs[(corner, "func")]["clocks"].get(name) is None]
            if absent:
                raise CheckError(f"no clock {', '.join(absent)} in the timer at {corner} in "
                                 f"func mode, so the pairs asked for cannot be reported")
        check_pins(runs, args.pin_clocks)
        exceptions = {mode: exceptions_of(runs[("ss", "shift_open" if mode == "shift" else mode)],
                                          ROOT / args.sdc[mode], args.clocks,
                                          ROOT / args.testbench) for mode in MODES}
        exceptions["assertions"] = sorted(set(ASSERTION.findall(
            (ROOT / args.testbench).read_text())))
        text, misses, worst = report(args, runs, exceptions, origin, budgets)
    except NoClockTree as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        return result(NAME, False, "no clock tree", limit)
    except (CheckError, OSError, ValueError) as error:
        print(f"{NAME}: {error}", file=sys.stderr)
        return result(NAME, False, "not run", limit)

    out = ROOT / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    for miss in misses:
        print(f"{NAME}: {miss}", file=sys.stderr)
    figure = (f"{args.level} worst skew {abs(worst[0]):.1f} ps from {worst[1]} to {worst[2]} "
              f"at {worst[3]}" if worst else f"{args.level} no crossing register pair")
    if misses:
        figure += f", {len(misses)} misses"
    return result(NAME, not misses, figure, limit)


if __name__ == "__main__":
    sys.exit(main())
