#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from pathlib import Path

from checklib import ROOT, CheckError, require, result, run_logged

NAMES = {"timing": "flat_timing", "crossing": "crossing_skew", "skew": "domain_skew",
         "insertion": "insertion_delay", "pins": "pin_arrival", "lead": "sram_lead"}
ROLES = {"ss": "slow", "ff": "fast"}
CORNERS = ("ss", "ff")
TIMING = re.compile(r"^TIMING side=(max|min) worst=(-?[\d.]+|INF|-INF) failing=(\d+)$")
LATENCY = re.compile(r"^LATENCY clock=(\S+) sinks=(\d+) min=(-?[\d.]+) max=(-?[\d.]+) "
                     r"min_pin=(\S+) max_pin=(\S+)$")
CROSSING = re.compile(r"^CROSSING from=(\S+) to=(\S+) pairs=(\d+)"
                      r"(?: skew=(-?[\d.]+) launch=(\S+) capture=(\S+))?$")
OPENED = re.compile(r"^OPENED port=(\S+) gates=(\d+) others=(\d+) held=(\d+)$")
ENDPOINTS = re.compile(r"^ENDPOINTS timed=(\d+)$")
SHARED = re.compile(r"^SHARED pins=(\d+) pin=(\S+) clocks=(\S+)$")
ROUTED = re.compile(r"^ROUTED (.*)$")
LEAD = re.compile(r"^LEAD clock=(\S+) pin=(\S+) arrival=(-?[\d.]+) mean=(-?[\d.]+) lead=(-?[\d.]+)$")
PINS = re.compile(r"^PINS block=(\S+) first=(\S+) second=(\S+) first_late=(-?[\d.]+) "
                  r"first_early=(-?[\d.]+) second_late=(-?[\d.]+) second_early=(-?[\d.]+) "
                  r"common=(\S+) credit=(-?[\d.]+)$")
BUDGETS = re.compile(r"^set pin_arrival_budgets \{([^}]*)\}", re.MULTILINE)
PIN_SCRIPT = ROOT / "scripts" / "pin_arrivals.tcl"
DIVIDED = ("clk_half", "clk_quarter")
RELEASES = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
            "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}


class NoClockTree(Exception):
    pass


def newer(target, sources):
    return target.is_file() and all(target.stat().st_mtime >= Path(source).stat().st_mtime
                                    for source in sources)


def kept_run(log, inputs, environment, script, closing):
    """The output of an earlier run with the same inputs and settings, or None."""
    if not newer(log, inputs):
        return None
    recorded = log.read_text()
    first = recorded.split("\n", 1)[0]
    if first.startswith(" ".join(shlex.quote(word) for word in ["env", *environment]) + " ") \
            and first.endswith(" " + shlex.quote(str(script))) and closing in recorded:
        return recorded
    return None


def export(pnr, database, work, platform, timeout):
    """Netlist and parasitics of a routed database, refused without a clock tree."""
    stem = work / Path(database).parent.name
    netlist, spef = stem.with_suffix(".v"), stem.with_suffix(".spef")
    script = ROOT / "scripts" / "routed_export.tcl"
    if not Path(database).is_file():
        raise NoClockTree(f"{database}: no routed database")
    if newer(netlist, [database, script]) and newer(spef, [database, script]):
        return netlist, spef
    for stale in (netlist, spef):
        stale.unlink(missing_ok=True)
    lefs = [Path(platform) / "lef" / "asap7_tech_1x_201209.lef",
            *(Path(platform) / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in "RL"),
            Path(platform) / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
            Path(platform) / "lef" / "fakeregfile_64x64.lef"]
    environment = [f"STAGE_IN={Path(database).resolve()}", "CLOCK_PORT=clk_root",
                   f"PLATFORM_DIR={platform}", f"NETLIST_OUT={netlist}", f"SPEF_OUT={spef}",
                   f"LEFS={' '.join(map(str, lefs))}"]
    status, output = run_logged(["env", *environment, *shlex.split(pnr), script],
                                stem.with_suffix(".export.log"), timeout, cwd=ROOT)
    said = [match.group(1) for match in map(ROUTED.match, output.splitlines()) if match]
    if any(line.startswith("no clock tree") for line in said):
        raise NoClockTree(f"{database}: {said[0]}")
    if status != 0 or "written" not in said or not netlist.is_file() or not spef.is_file():
        raise CheckError(f"{database}: export ended with {status}, see "
                         f"{stem.with_suffix('.export.log')}")
    return netlist, spef


def libraries(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    found = [folder / f"asap7sc7p5t_{group}_{vt}_{corner.upper()}_nldm_{release}"
             for vt in ("LVT", "RVT", "SLVT") for group, release in RELEASES.items()]
    found.append(folder / "fakeregfile_64x64.lib")
    require(found)
    return found


def session(args, corner, mode, netlists, spefs, work):
    """One timing run of the flat design, kept while its inputs and settings are unchanged."""
    log = work / f"{corner}_{mode}.log"
    sdc = ROOT / dict(args.sdc)[mode]
    script = ROOT / "scripts" / "clock_timing.tcl"
    inputs = [*netlists, *(spef for _, spef in spefs), sdc, script, PIN_SCRIPT,
              ROOT / "constraints" / "cpe_lane.pins.tcl", ROOT / "constraints" / "grade.tcl"]
    opened = args.gate_test_port if mode == "shift" else []
    blocks = [block.partition("=")[0] for block in args.block] if args.pin_clocks else []
    environment = [f"LIBS={' '.join(map(str, libraries(args.platform, corner)))}",
                   f"NETLISTS={' '.join(map(str, netlists))}", f"LEVEL={args.level}",
                   f"SDC={sdc}", f"SPEFS={' '.join(f'{path} {spef}' for path, spef in spefs)}",
                   f"FIGURES={int(mode == 'func')}", f"CROSSINGS={args.crossings}",
                   f"OPEN_GATES={' '.join(opened)}", f"SIGNOFF_ROLE={ROLES[corner]}",
                   f"ROOT_PERIOD_PS={os.environ.get('ROOT_PERIOD_PS', '')}",
                   f"PIN_CLOCKS={args.pin_clocks}", f"PIN_BLOCKS={' '.join(blocks)}"]
    # The timer's own options, such as its thread count, leave a kept run valid.
    recorded = kept_run(log, inputs, environment, script, "CLOCKS done")
    if recorded is not None:
        return recorded
    status, output = run_logged(["env", *environment, *shlex.split(args.sta), script], log,
                                args.timeout, cwd=ROOT)
    if status != 0 or "CLOCKS done" not in output:
        log.rename(log.with_suffix(".failed"))
        raise CheckError(f"timing at {corner} in {mode} mode ended with {status}, see "
                         f"{log.with_suffix('.failed')}")
    return output


def pin_figures(match):
    """Each clock's late arrival at a block against the other's early one, less the credit."""
    block, first, second, *times, common, credit = match.groups()
    first_late, first_early, second_late, second_early = map(float, times)
    return (block, first, second, first_late - second_early - float(credit),
            second_late - first_early - float(credit), common)


def parse(output, corner, mode):
    figures = {"timing": {}, "latency": {}, "crossing": [], "opened": {}, "endpoints": None,
               "shared": None, "pins": [], "leads": []}
    for line in output.splitlines():
        if not line.startswith(("TIMING", "LATENCY", "CROSSING", "OPENED", "ENDPOINTS",
                                "SHARED", "PINS", "LEAD")):
            continue
        if match := TIMING.match(line):
            worst = match.group(2)
            figures["timing"][match.group(1)] = (float("inf") if worst == "INF" else
                                                 float(worst), int(match.group(3)))
        elif match := LATENCY.match(line):
            clock, sinks, low, high, low_pin, high_pin = match.groups()
            figures["latency"][clock] = (float(low), float(high), low_pin, high_pin)
        elif match := CROSSING.match(line):
            source, target, pairs, skew, launch, capture = match.groups()
            figures["crossing"].append((source, target, int(pairs),
                                        None if skew is None else float(skew), launch, capture))
        elif match := OPENED.match(line):
            port, gates, others, held = match.groups()
            figures["opened"][port] = (int(gates), int(others), int(held))
        elif match := ENDPOINTS.match(line):
            figures["endpoints"] = int(match.group(1))
        elif match := PINS.match(line):
            figures["pins"].append(pin_figures(match))
        elif match := LEAD.match(line):
            clock, pin, _, _, lead = match.groups()
            figures["leads"].append((clock, pin, float(lead)))
        elif match := SHARED.match(line):
            pins, pin, clocks = match.groups()
            figures["shared"] = (int(pins), pin, clocks.replace(",", " and "))
        else:
            raise CheckError(f"timing at {corner} in {mode} mode: unparsed line: {line}")
    if set(figures["timing"]) != {"max", "min"}:
        raise CheckError(f"timing at {corner} in {mode} mode: no setup and hold figures")
    return figures


def opened_gates(runs, ports):
    """The shift runs must have taken the constant off exactly the ports named, and each of
    them must drive clock gates and nothing else."""
    for (corner, mode), figures in sorted(runs.items()):
        opened = figures["opened"]
        expected = ports if mode == "shift" else []
        if sorted(opened) != sorted(expected):
            raise CheckError(f"timing at {corner} in {mode} mode took the constant off "
                             f"{', '.join(sorted(opened)) or 'no port'}, against "
                             f"{', '.join(sorted(expected)) or 'none'} asked for")
        for port, (gates, others, held) in sorted(opened.items()):
            if not held:
                raise CheckError(f"the constraints at {corner} in {mode} mode set no constant on "
                                 f"{port}, so there is none to take off")
            if gates == 0 or others:
                raise CheckError(f"{port} drives {gates} clock gate pins and {others} other "
                                 f"pins at {corner} in {mode} mode, so its constant cannot be "
                                 f"taken off for the clock gates alone")


def pin_budgets(path):
    """The pin-arrival budget of each corner role, as the lane's constraints set it."""
    match = BUDGETS.search(Path(path).read_text())
    if not match:
        raise CheckError(f"{path}: no pin_arrival_budgets")
    words = match.group(1).split()
    if len(words) % 2 or not words:
        raise CheckError(f"{path}: pin_arrival_budgets is not a list of roles and values")
    return {role: float(value) for role, value in zip(words[::2], words[1::2])}


def judge(check, runs, args):
    if check != "timing":
        for (corner, _), figures in sorted(runs.items()):
            if figures["shared"]:
                pins, pin, clocks = figures["shared"]
                raise CheckError(f"{pins} register clock pins at {corner} are reached by more "
                                 f"than one clock, {pin} by {clocks}")

    if check == "timing":
        setup = min(figures["timing"]["max"][0] for figures in runs.values())
        hold = min(figures["timing"]["min"][0] for figures in runs.values())
        for (corner, mode), figures in sorted(runs.items()):
            print(f"{NAMES[check]}: {corner} {mode}: setup {figures['timing']['max'][0]:.1f} ps "
                  f"({figures['timing']['max'][1]} failing), hold "
                  f"{figures['timing']['min'][0]:.1f} ps ({figures['timing']['min'][1]} failing)")
            for port, (gates, _, _) in sorted(figures["opened"].items()):
                plural = "" if gates == 1 else "s"
                timed = ("" if figures["endpoints"] is None else
                         f", {figures['endpoints']} endpoints timed")
                print(f"{NAMES[check]}: {corner} {mode}: constant taken off {port}, which drives "
                      f"only the SE pins of {gates} clock gate{plural}{timed}")
        return setup >= 0 and hold >= 0, f"setup {setup:.1f} ps, hold {hold:.1f} ps", "0 ps"

    if check == "pins":
        budgets = pin_budgets(args.pin_budgets)
        passed = True
        worst_text = []
        for (corner, _), figures in sorted(runs.items()):
            if not figures["pins"]:
                raise CheckError(f"no pin arrivals at {corner}")
            if ROLES[corner] not in budgets:
                raise CheckError(f"{args.pin_budgets} gives no budget for the {ROLES[corner]} "
                                 f"corner")
            budget = budgets[ROLES[corner]]
            worst = None
            for block, first, second, first_later, second_later, common in figures["pins"]:
                print(f"{NAMES[check]}: {corner} {block}: {first} late against {second} early "
                      f"{first_later:.1f} ps, {second} late against {first} early "
                      f"{second_later:.1f} ps, common path to {common}")
                figure = max(first_later, second_later)
                if worst is None or figure > worst[0]:
                    worst = (figure, block)
            passed = passed and worst[0] <= budget
            worst_text.append(f"{worst[0]:.1f} ps at {worst[1]} at {corner} (budget {budget:g})")
        limits = ", ".join(f"{role} {value:g} ps" for role, value in sorted(budgets.items()))
        return passed, "; ".join(worst_text), limits

    if check == "lead":
        worst = None
        found = 0
        for (corner, _), figures in sorted(runs.items()):
            for clock, pin, lead in figures["leads"]:
                if clock != args.lead_clock or not re.search(args.lead_pins, pin):
                    continue
                print(f"{NAMES[check]}: {corner} {pin}: {lead:.1f} ps ahead of its {clock} registers")
                if corner == "ss":
                    found += 1
                    if worst is None or abs(lead - args.lead_target) > abs(worst[0] - args.lead_target):
                        worst = (lead, pin)
        if worst is None:
            raise CheckError(f"no macro clock pin matches {args.lead_pins} on {args.lead_clock}")
        figure = f"{found} SRAM clock pins at ss, farthest {worst[0]:.1f} ps at {worst[1]}"
        passed = abs(worst[0] - args.lead_target) <= args.lead_tolerance
        return passed, figure, f"{args.lead_target:g} +- {args.lead_tolerance:g} ps at ss"

    if check == "skew":
        worst = None
        for (corner, _), figures in sorted(runs.items()):
            for clock, (low, high, low_pin, high_pin) in sorted(figures["latency"].items()):
                print(f"{NAMES[check]}: {corner} {clock}: {high - low:.1f} ps, {low:.1f} ps at "
                      f"{low_pin} to {high:.1f} ps at {high_pin}")
                if worst is None or high - low > worst[0]:
                    worst = (high - low, clock, corner)
        if worst is None:
            raise CheckError("no clock reaches a register")
        figure = f"{worst[0]:.1f} ps on {worst[1]} at {worst[2]}"
        return worst[0] <= args.skew_max, figure, f"{args.skew_max:g} ps"

    if check == "insertion":
        worst = {}
        for (corner, _), figures in sorted(runs.items()):
            for clock, (_, high, _, high_pin) in sorted(figures["latency"].items()):
                kind = "root" if clock == "clk_root" else "divided" if clock in DIVIDED else None
                if kind is None:
                    continue
                print(f"{NAMES[check]}: {corner} {clock}: {high:.1f} ps at {high_pin}")
                if high > worst.get(kind, (-1.0,))[0]:
                    worst[kind] = (high, clock, corner)
        if set(worst) != {"root", "divided"}:
            raise CheckError(f"insertion found for {', '.join(sorted(worst)) or 'no clock'} only")
        passed = worst["root"][0] <= args.root_max and worst["divided"][0] <= args.divided_max
        figure = f"root {worst['root'][0]:.1f} ps, divided {worst['divided'][0]:.1f} ps"
        return passed, figure, f"root {args.root_max:g} ps, divided {args.divided_max:g} ps"

    worst = None
    pairs = 0
    for (corner, _), figures in sorted(runs.items()):
        for source, target, count, skew, launch, capture in figures["crossing"]:
            pairs += count
            if skew is None:
                print(f"{NAMES[check]}: {corner} {source} to {target}: no register pair")
                continue
            print(f"{NAMES[check]}: {corner} {source} to {target}: {count} pairs, {skew:.1f} ps "
                  f"from {launch} to {capture}")
            if worst is None or abs(skew) > abs(worst[0]):
                worst = (skew, source, target, corner)
    if worst is None:
        raise CheckError("no register pair crosses between the root and a divided clock")
    figure = f"{abs(worst[0]):.1f} ps from {worst[1]} to {worst[2]} at {worst[3]}"
    return abs(worst[0]) <= args.crossing_max, figure, f"{args.crossing_max:g} ps"


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing, clock skew and insertion delay of a routed level, with each "
                    "hardened block's netlist and parasitics under its instances.")
    parser.add_argument("--check", choices=sorted(NAMES), required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--routed", required=True, help="routed database of the level")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCES=DATABASE",
                        help="routed database of a hardened block and its instances")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE",
                        type=lambda text: tuple(text.split("=", 1)))
    parser.add_argument("--pnr", required=True, help="command of the layout tool")
    parser.add_argument("--sta", required=True, help="command of the timer")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gate-test-port", action="append", default=[], metavar="PORT",
                        help="test port that drives only clock gates, freed in shift mode")
    parser.add_argument("--crossings", default="clk_root clk_half clk_half clk_root "
                        "clk_root clk_quarter clk_quarter clk_root")
    parser.add_argument("--pin-clocks", default="",
                        help="two clock pins of each hardened block whose arrivals are compared")
    parser.add_argument("--pin-budgets", default=str(ROOT / "constraints" / "cpe_lane.pins.tcl"),
                        help="file that sets pin_arrival_budgets")
    parser.add_argument("--work", required=True)
    parser.add_argument("--skew-max", type=float, default=100.0, help="ps")
    parser.add_argument("--crossing-max", type=float, default=100.0, help="ps")
    parser.add_argument("--root-max", type=float, default=600.0, help="ps")
    parser.add_argument("--divided-max", type=float, default=715.0, help="ps")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--lead-clock", default="clk_root")
    parser.add_argument("--lead-pins", default=r"u_delay_line\.u_sram", help="regular expression")
    parser.add_argument("--lead-target", type=float, default=50.0, help="ps at ss")
    parser.add_argument("--lead-tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--recorded", help="judge the runs recorded in this folder instead")
    args = parser.parse_args()
    name = NAMES[args.check]
    limits = {"timing": "0 ps", "skew": f"{args.skew_max:g} ps",
              "crossing": f"{args.crossing_max:g} ps",
              "insertion": f"root {args.root_max:g} ps, divided {args.divided_max:g} ps",
              "pins": "the pin-arrival budgets",
              "lead": f"{args.lead_target:g} +- {args.lead_tolerance:g} ps at ss"}

    modes = [mode for mode, _ in args.sdc] if args.check == "timing" else ["func"]
    try:
        if args.recorded:
            runs = {}
            for corner in CORNERS:
                for mode in modes:
                    log = Path(args.recorded) / f"{corner}_{mode}.log"
                    require([log])
                    runs[(corner, mode)] = parse(log.read_text(), corner, mode)
            opened_gates(runs, args.gate_test_port)
            passed, figure, limit = judge(args.check, runs, args)
            return result(name, passed, f"{args.level} {figure}", limit)

        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist, spef = export(args.pnr, args.routed, work, args.platform, args.timeout)
        netlists, spefs = [netlist], [("-", spef)]
        for block in args.block:
            instances, _, database = block.partition("=")
            block_netlist, block_spef = export(args.pnr, database, work, args.platform,
                                               args.timeout)
            netlists.append(block_netlist)
            spefs.append((instances, block_spef))
        runs = {}
        for corner in CORNERS:
            for mode in modes:
                output = session(args, corner, mode, netlists, spefs, work)
                runs[(corner, mode)] = parse(output, corner, mode)
        opened_gates(runs, args.gate_test_port)
        passed, figure, limit = judge(args.check, runs, args)
    except NoClockTree as error:
        print(f"{name}: {error}", file=sys.stderr)
        return result(name, False, "no clock tree", limits[args.check])
    except (CheckError, OSError, ValueError) as error:
        print(f"{name}: {error}", file=sys.stderr)
        return result(name, False, "not run", limits[args.check])
    return result(name, passed, f"{args.level} {figure}", limit)


if __name__ == "__main__":
    sys.exit(main())
