#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

from checklib import (ROOT, CheckError, cannot_run, design_files, patched_copy, require, result,
                      run_logged)

NAME = "latency"
STEP = re.compile(r"^LATENCY step=(\d+) offset=(\d+) lane=(\d+) first_word_edge=(\d+) "
                  r"last_word_edge=(\d+) response_edge=(-?\d+)$")
TRACKER = re.compile(r"^TRACKER step=(\d+) pair_edge=(-?\d+) capture_edge=(-?\d+) "
                     r"update_edge=(-?\d+)$")
DONE = re.compile(r"^LATENCY done steps=(\d+)$")
QUARTER = 4


def main():
    parser = argparse.ArgumentParser(
        description="Root cycles from a block's last word in the lane's input register to the "
                    "lane's phase input register, and the tracker's one-quarter state update.")
    parser.add_argument("--verilate", required=True, help="two-state simulator command")
    parser.add_argument("--library", action="append", default=[],
                        help="cell models, read as a library")
    parser.add_argument("--design", default="designs/cpe_top.json")
    parser.add_argument("--bench", default="tests/latency_tb.sv")
    parser.add_argument("--sram-model", default="tb/fakeregfile_64x64.sv")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--patch", help="run on a copy of the RTL with this patch applied")
    parser.add_argument("--limit", type=int, default=32, help="root cycles")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each step")
    args = parser.parse_args()
    limit = f"{args.limit} cycles, state update {QUARTER} cycles after capture"

    try:
        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        root = patched_copy(ROOT / args.patch, work) if args.patch else ROOT
        sources = design_files(args.design, root) + [ROOT / args.sram_model, ROOT / args.bench]
        require(sources + [Path(library) for library in args.library])
        command = shlex.split(args.verilate) + ["--binary", "--timing", "-j", str(args.jobs),
                                                "-Wno-fatal", "--top-module", "latency_tb",
                                                "-Mdir", "obj"]
        command += [str(path) for path in sources]
        for library in args.library:
            command += ["-v", library]
        status, _ = run_logged(command, work / "build.log", args.timeout, cwd=work)
        if status != 0:
            raise CheckError(f"the bench did not build, see {work / 'build.log'}")
        status, output = run_logged([work / "obj" / "Vlatency_tb"], work / "sim.log",
                                    args.timeout, cwd=work)
    except CheckError as error:
        return cannot_run(NAME, error, limit)

    latencies = []
    updates = []
    steps = None
    for line in output.splitlines():
        if not line.startswith(("LATENCY", "TRACKER")):
            continue
        match = STEP.match(line)
        if match:
            step, offset, lane, _, last_word, response = (int(value) for value in match.groups())
            if response < 0:
                return cannot_run(NAME, f"lane {lane} did not answer step {step}", limit)
            latencies.append((response - last_word, step, offset, lane))
            continue
        match = TRACKER.match(line)
        if match:
            step, _, capture, update = (int(value) for value in match.groups())
            if capture < 0 or update < 0:
                return cannot_run(NAME, f"the tracker did not take step {step}", limit)
            updates.append((update - capture, step))
            continue
        match = DONE.match(line)
        if match:
            steps = int(match.group(1))
            continue
        return cannot_run(NAME, f"the bench says: {line}", limit)
    if status != 0 or steps is None or not latencies or len(updates) != steps:
        return cannot_run(NAME, f"the bench ended with {status} before its last step, see "
                          f"{work / 'sim.log'}", limit)

    for offset in sorted({offset for _, _, offset, _ in latencies}):
        cycles = sorted({cycles for cycles, _, at, _ in latencies if at == offset})
        print(f"{NAME}: step at word {offset} of a pair, {'/'.join(map(str, cycles))} cycles "
              f"from the block's last word")
    worst = max(cycles for cycles, _, _, _ in latencies)
    update = sorted({cycles for cycles, _ in updates})
    print(f"{NAME}: tracker state changes {'/'.join(map(str, update))} root cycles after it "
          f"captures the stepped pair")
    passed = worst <= args.limit and update == [QUARTER]
    figure = f"{worst} cycles, state update {'/'.join(map(str, update))} cycles after capture"
    return result(NAME, passed, figure, limit)


if __name__ == "__main__":
    sys.exit(main())
