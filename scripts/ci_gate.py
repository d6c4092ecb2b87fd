#!/usr/bin/env python3
"""Judge the reports of a placed layout: constraints, supply pins, supply grid and macros."""

import argparse
import json
import re
import sys
from pathlib import Path

NAMES = re.compile(r"^\s+\S")
SETUP_WARNING = re.compile(r"^Warning: (.*)$")


class Gate:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def read_summary(path):
    """Lines of 'key value...'; a key may repeat, such as power_grid for each net."""
    summary = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words:
            summary.setdefault(words[0], []).append(words[1:])
    return summary


def check_log(gate, log, unmatched):
    pattern = re.compile(unmatched)
    found = [line.strip() for line in log.read_text(errors="replace").splitlines()
             if pattern.search(line)]
    gate.expect(not found, f"sdc: {len(found)} constraint objects or lists match nothing, "
                f"such as {'; '.join(found[:4])}")


def check_setup(gate, path):
    warnings, unparsed = [], []
    for line in path.read_text().splitlines():
        match = SETUP_WARNING.match(line)
        if match:
            warnings.append(match.group(1))
        elif line.strip() and not NAMES.match(line):
            unparsed.append(line.strip())
    gate.expect(not unparsed, f"check_setup: unparsed lines, such as {unparsed[:2]}")
    unconstrained = [w for w in warnings if "unconstrained endpoint" in w]
    gate.expect(not unconstrained, f"check_setup: {'; '.join(unconstrained)}")
    others = [w for w in warnings if w not in unconstrained]
    gate.expect(not others, f"check_setup: {'; '.join(others)}")


def check_supply_pins(gate, path, checked):
    faults = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    gate.expect(checked > 0, "supply pins: none were checked")
    gate.expect(not faults, f"supply pins: {len(faults)} of {checked} not on a net of their "
                f"kind, such as {'; '.join(faults[:4])}")


def check_power_grid(gate, reports, entries):
    nets = {}
    for entry in entries:
        if len(entry) != 2 or entry[1] not in ("0", "1"):
            gate.expect(False, f"summary: unparsed power_grid line {entry}")
            continue
        nets[entry[0]] = entry[1]
    for net in ("VDD", "VSS"):
        if not gate.expect(net in nets, f"power grid: {net} was not checked"):
            continue
        report = reports / f"power_grid_{net}.rpt"
        detail = ""
        if report.exists():
            kinds = sorted({line.split(":", 1)[1].strip() for line in report.read_text().splitlines()
                            if line.startswith("violation type:")})
            detail = f" ({', '.join(kinds)})"
        gate.expect(nets[net] == "0" and not report.exists(),
                    f"power grid: check_power_grid fails on {net}{detail}")


def check_macros(gate, path):
    die, grid, macros, unparsed = None, None, [], []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "die" and len(words) == 5:
                die = [int(word) for word in words[1:]]
            elif words[0] == "grid" and len(words) == 2:
                grid = int(words[1])
            elif words[0] == "macro" and len(words) == 8:
                macros.append((words[1], words[3], [int(word) for word in words[4:]]))
            else:
                unparsed.append(line.strip())
        except ValueError:
            unparsed.append(line.strip())
    gate.expect(not unparsed, f"macros: unparsed lines, such as {unparsed[:2]}")
    if not gate.expect(die is not None and grid, "macros: no die or grid in the report"):
        return
    off_grid = [name for name, _, box in macros if any(value % grid for value in box)]
    gate.expect(not off_grid, f"macros: {', '.join(off_grid)} off the {grid} unit grid")
    unplaced = [name for name, status, _ in macros
                if status not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")]
    gate.expect(not unplaced, f"macros: {', '.join(unplaced)} not placed")


def check_placement(gate, reports, entries):
    if not gate.expect(len(entries) == 1 and len(entries[0]) == 2 and
                       entries[0][0] in ("0", "1"), "placement: check_placement did not run"):
        return
    report = reports / "placement.json"
    faults = []
    if report.exists():
        try:
            categories = json.loads(report.read_text())["DPL"]["category"]
        except (ValueError, KeyError, TypeError):
            gate.expect(False, f"placement: {report} is not a placement report")
            return
        for name, category in categories.items():
            sources = [source.get("name", "?") for violation in category.get("violations", [])
                       for source in violation.get("sources", [])]
            faults.append(f"{name} ({', '.join(sources[:3]) or 'no instance named'})")
    gate.expect(entries[0][0] == "0" and not faults,
                f"placement: check_placement fails: {'; '.join(faults) or 'no report written'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="folder of the reports")
    parser.add_argument("--log", required=True, type=Path, help="log of the session that wrote them")
    parser.add_argument("--unmatched", required=True,
                        help="regular expression for the timer's warnings on objects that match nothing")
    args = parser.parse_args()

    gate = Gate()
    needed = ["summary.txt", "check_setup.rpt", "supply_pins.rpt", "macros.rpt"]
    missing = [name for name in needed if not (args.reports / name).exists()]
    if not args.log.exists():
        missing.append(str(args.log))
    if missing:
        print(f"FAIL reports: missing {', '.join(missing)}")
        print("ci_gate: 0 passed, 1 failed")
        return 1

    summary = read_summary(args.reports / "summary.txt")
    gate.expect("complete" in summary, "summary: the session stopped before its end")
    check_log(gate, args.log, args.unmatched)
    check_setup(gate, args.reports / "check_setup.rpt")
    try:
        checked = int(summary.get("supply_pins", [[0]])[0][0])
    except (ValueError, IndexError):
        checked = 0
    check_supply_pins(gate, args.reports / "supply_pins.rpt", checked)
    check_power_grid(gate, args.reports, summary.get("power_grid", []))
    check_macros(gate, args.reports / "macros.rpt")
    check_placement(gate, args.reports, summary.get("placement", []))

    for failure in gate.failures:
        print(f"FAIL {failure}")
    print(f"ci_gate: {gate.passes} passed, {len(gate.failures)} failed")
    return 1 if gate.failures else 0


if __name__ == "__main__":
    sys.exit(main())
