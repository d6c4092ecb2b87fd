#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

from checklib import (ROOT, CheckError, cannot_run, design_files, patched_copy, require, result,
                      run_logged)

NAME = "bench_runs"
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


def main():
    parser = argparse.ArgumentParser(
        description="Runs of the top's testbench beyond the sign-off's twelve, in the four-state "
                    "simulator, each judged by the bench's own verdict.")
    parser.add_argument("--simulate", required=True, help="four-state simulator command")
    parser.add_argument("--library", action="append", default=[],
                        help="cell models, read as a library")
    parser.add_argument("--design", default="designs/cpe_top.json")
    parser.add_argument("--bench", default="tb/cpe_tb.sv")
    parser.add_argument("--sram-model", default="tb/fakeregfile_64x64.sv")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--run", action="append", required=True, help="a run's name")
    parser.add_argument("--work", default="build/checks/bench_runs")
    parser.add_argument("--patch", help="run on a copy of the RTL with this patch applied")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()
    limit = "BENCH PASS in every run"

    verdicts = {}
    try:
        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        root = patched_copy(ROOT / args.patch, work) if args.patch else ROOT
        sources = design_files(args.design, root) + [ROOT / args.sram_model, ROOT / args.bench]
        require(sources + [Path(library) for library in args.library])
        for run in args.run:
            require([ROOT / args.cases / run / "ahb.hex"])
            command = shlex.split(args.simulate) + [str(path) for path in sources]
            for library in args.library:
                command += ["-v", library]
            command += ["--top", "cpe_tb", f"+test={run}", f"+cases={ROOT / args.cases}",
                        f"+period_ns={args.period_ns}"]
            status, output = run_logged(command, work / f"{run}.log", args.timeout, cwd=work)
            found = [match.group(1) for match in map(VERDICT.match, output.splitlines()) if match]
            last = output.rstrip().splitlines()[-1] if output.strip() else ""
            if found and found[-1] == "FAIL":
                verdicts[run] = "FAIL"
                for line in output.splitlines():
                    if line.startswith("[") or line.startswith("BENCH FAIL"):
                        print(f"{NAME}: {run}: {line}")
            elif status == 0 and found == ["PASS"] and VERDICT.match(last):
                verdicts[run] = "PASS"
            else:
                raise CheckError(f"run {run} ended with {status} and no verdict, see "
                                 f"{work / (run + '.log')}")
    except CheckError as error:
        return cannot_run(NAME, error, limit)

    for run, verdict in verdicts.items():
        print(f"{NAME}: {run} at {args.period_ns} ns: BENCH {verdict}")
    failed = [run for run, verdict in verdicts.items() if verdict != "PASS"]
    figure = f"{len(verdicts) - len(failed)} of {len(verdicts)} runs pass"
    return result(NAME, not failed, figure, limit)


if __name__ == "__main__":
    sys.exit(main())
