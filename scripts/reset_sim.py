#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

from checklib import (ROOT, CheckError, cannot_run, design_files, patched_copy, require, result,
                      run_logged)

NAME = "reset_sim"
SUMMARY = re.compile(r"^RESET_X summary unknown=(\d+) last_unknown_edge=(-?\d+) check_from=(\d+) "
                     r"last_edge=(\d+) root_reset=(\d+) fabric_reset=(\d+)$")
UNKNOWN = re.compile(r"^RESET_X unknown edge=(\d+) signal=(\S+) value=\S+$")


def main():
    parser = argparse.ArgumentParser(
        description="Four-state power-up of cpe_top with no lane assigned: no control value "
                    "may be unknown once the resets have acted.")
    parser.add_argument("--simulate", required=True, help="four-state simulator command")
    parser.add_argument("--library", action="append", default=[],
                        help="cell models, read as a library")
    parser.add_argument("--design", default="designs/cpe_top.json")
    parser.add_argument("--bench", default="tests/reset_x_tb.sv")
    parser.add_argument("--sram-model", default="tb/fakeregfile_64x64.sv")
    parser.add_argument("--work", default="build/checks/reset_sim")
    parser.add_argument("--patch", help="run on a copy of the RTL with this patch applied")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("plusargs", nargs="*", help="bench settings, such as +root_reset=1")
    args = parser.parse_args()
    limit = "0 unknown"

    try:
        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        root = patched_copy(ROOT / args.patch, work) if args.patch else ROOT
        sources = design_files(args.design, root) + [ROOT / args.sram_model, ROOT / args.bench]
        require(sources + [Path(library) for library in args.library])
        command = shlex.split(args.simulate) + [str(path) for path in sources]
        for library in args.library:
            command += ["-v", library]
        command += ["--top", "reset_x_tb"] + args.plusargs
        status, output = run_logged(command, work / "sim.log", args.timeout, cwd=work)
    except CheckError as error:
        return cannot_run(NAME, error, limit)

    summary = None
    unknown = []
    for line in output.splitlines():
        if not line.startswith("RESET_X"):
            continue
        match = SUMMARY.match(line)
        if match:
            summary = [int(value) for value in match.groups()]
            continue
        match = UNKNOWN.match(line)
        if not match:
            return cannot_run(NAME, f"unparsed line: {line}", limit)
        unknown.append((int(match.group(1)), match.group(2)))
    if status != 0 or summary is None:
        return cannot_run(NAME, f"simulation ended with {status} and no summary, see "
                          f"{work / 'sim.log'}", limit)

    count, last_unknown, check_from, last_edge, root_reset, fabric_reset = summary
    print(f"{NAME}: root reset {root_reset} root edges, fabric reset {fabric_reset} fabric edges, "
          f"checked at root edges {check_from} to {last_edge}, last unknown value at edge "
          f"{last_unknown}")
    signals = sorted({signal for _, signal in unknown})
    if signals:
        print(f"{NAME}: unknown from edge {unknown[0][0]}: {', '.join(signals)}")
    return result(NAME, count == 0, f"{count} unknown from root edge {check_from}", limit)


if __name__ == "__main__":
    sys.exit(main())
