#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import sys
from pathlib import Path

from checklib import (ROOT, CheckError, cannot_run, design_files, patched_copy, require, result,
                      run_logged)

NAME = "crossings_test"
SWEEPS = ("slip_root_reset", "slip_fabric_cut", "status_root_reset", "commit_root_reset",
          "commit_both_reset", "commit_fabric_cut")
FAILURE = re.compile(r"^CROSSINGS failure sweep=(\S+) trial=(\d+) time_ns=([0-9.]+) (.+)$")
SWEEP = re.compile(r"^CROSSINGS sweep=(\S+) trials=(\d+) checks=(\d+) failures=(\d+)$")
SUMMARY = re.compile(r"^CROSSINGS summary checks=(\d+) failures=(\d+) sweeps=(\d+) "
                     r"period_ns=([0-9.]+) end_ns=(\d+)$")
SHOWN = 4


def root_period(design):
    clocks = json.loads((ROOT / design).read_text())["clocks"]
    return next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_root")


def main():
    parser = argparse.ArgumentParser(
        description="Directed sweeps of root and fabric resets across the register file's "
                    "commit and slip-count handshakes on cpe_top, in the four-state simulator.")
    parser.add_argument("--simulate", required=True, help="four-state simulator command")
    parser.add_argument("--library", action="append", default=[],
                        help="cell models, read as a library")
    parser.add_argument("--design", default="designs/cpe_top.json")
    parser.add_argument("--bench", default="tests/crossings_tb.sv")
    parser.add_argument("--sram-model", default="tb/fakeregfile_64x64.sv")
    parser.add_argument("--work", default="build/checks/crossings_test")
    parser.add_argument("--patch", help="run on a copy of the RTL with this patch applied")
    parser.add_argument("--period-ns", type=float,
                        help="clk_root period, the design's own by default")
    parser.add_argument("--sweeps", default=",".join(SWEEPS),
                        help=f"comma-separated, from {', '.join(SWEEPS)}")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()
    limit = "0 failures"

    sweeps = [name for name in args.sweeps.split(",") if name]
    unknown = [name for name in sweeps if name not in SWEEPS]
    if unknown or not sweeps:
        return cannot_run(NAME, f"no such sweep: {args.sweeps}", limit)

    try:
        period = args.period_ns or root_period(args.design)
        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        root = patched_copy(ROOT / args.patch, work) if args.patch else ROOT
        sources = design_files(args.design, root) + [ROOT / args.sram_model, ROOT / args.bench]
        require(sources + [Path(library) for library in args.library])
        command = shlex.split(args.simulate) + [str(path) for path in sources]
        for library in args.library:
            command += ["-v", library]
        command += ["--top", "crossings_tb", f"+period_ns={period}", f"+sweeps={','.join(sweeps)}"]
        status, output = run_logged(command, work / "sim.log", args.timeout, cwd=work)
    except CheckError as error:
        return cannot_run(NAME, error, limit)

    failures = []
    ran = {}
    summary = None
    for line in output.splitlines():
        if not line.startswith("CROSSINGS"):
            continue
        match = FAILURE.match(line)
        if match:
            failures.append((match.group(1), int(match.group(2)), float(match.group(3)),
                             match.group(4)))
            continue
        match = SWEEP.match(line)
        if match:
            ran[match.group(1)] = [int(value) for value in match.groups()[1:]]
            continue
        match = SUMMARY.match(line)
        if match and summary is None:
            summary = [float(value) for value in match.groups()]
            continue
        return cannot_run(NAME, f"unparsed line: {line}", limit)
    if status != 0 or summary is None:
        return cannot_run(NAME, f"simulation ended with {status} and no summary, see "
                          f"{work / 'sim.log'}", limit)

    # The bench's own counts must agree with what it printed, or lines went missing.
    checks, failed, sweep_count, bench_period, end_ns = summary
    problems = []
    if sorted(ran) != sorted(sweeps) or sweep_count != len(sweeps):
        problems.append(f"ran sweeps {', '.join(ran) or 'none'}, asked for {', '.join(sweeps)}")
    if failed != len(failures):
        problems.append(f"the bench counts {failed:.0f} failures and printed {len(failures)}")
    if abs(bench_period - period) > 1e-6:
        problems.append(f"the bench ran at {bench_period} ns, asked for {period} ns")
    for name, (trials, sweep_checks, sweep_failures) in ran.items():
        if trials == 0 or sweep_checks == 0:
            problems.append(f"sweep {name} ran no trial")
        if sweep_failures != sum(1 for failure in failures if failure[0] == name):
            problems.append(f"sweep {name} counts {sweep_failures} failures and printed others")
    if problems:
        return cannot_run(NAME, "; ".join(problems), limit)

    print(f"{NAME}: root clock {period} ns, {end_ns / 1000:.1f} us simulated")
    for name in sweeps:
        trials, sweep_checks, sweep_failures = ran[name]
        print(f"{NAME}: {name}: {trials} trials, {sweep_checks} checks, {sweep_failures} failures")
    failing = []
    for name in dict.fromkeys(failure[0] for failure in failures):
        own = [failure for failure in failures if failure[0] == name]
        failing.append(name)
        for _, trial, time_ns, message in own[:SHOWN]:
            print(f"{NAME}: FAIL {name} trial {trial} at {time_ns:.3f} ns: {message}")
        if len(own) > SHOWN:
            print(f"{NAME}: FAIL {name}: {len(own) - SHOWN} more in {work / 'sim.log'}")
    figure = f"{len(failures)} failures in {checks:.0f} checks"
    if failing:
        figure += f", failing sweeps {' '.join(failing)}"
    return result(NAME, not failures, figure, limit)


if __name__ == "__main__":
    sys.exit(main())
