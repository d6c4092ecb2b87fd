#!/usr/bin/env python3
import argparse
import importlib.util
import json
import re
import shlex
import shutil
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import ROOT, CheckError, cannot_run, require, result, run_logged

NAME = "mutant_compare"
LIMIT = "no port differs in functional mode, test mode as recorded"

SURVIVORS = ("cpe_top_10", "cpe_top_13", "cpe_top_25", "cpe_lane_26")
LANES = 8

# Both copies sit in one simulation, so they power up alike only from a fixed value.
STARTS = {"zeros": "+verilator+rand+reset+0", "ones": "+verilator+rand+reset+1"}

# Test mode holds every clock gate open in both copies, with scan_en low as in capture.
MODES = {"functional": 0, "test": 1}
OUTCOMES = ("equal", "differs")

SUMMARY = re.compile(r"^COMPARE summary root=(\d+) fabric=(\d+) top=(\d+) lane=(\d+) probe=(\d+) "
                     r"probe_first=(-?\d+) valid=(\d+)$")
FIRST = re.compile(r"^COMPARE first group=(top|lane) cycle=(-?\d+) port=(\S+)$")
DIFF = re.compile(r"^COMPARE diff domain=(root|fabric) cycle=-?\d+ port=\S+ ref=\S+ mutant=\S+$")
PROBE = re.compile(r"^COMPARE probe cycle=\d+$")
MODE = re.compile(r"^COMPARE mode test_mode=(\d+)$")
SWITCH = re.compile(r"^COMPARE lane=(\d) mutant_on=([01])$")
BENCH = re.compile(r"^\S+: \d+ root cycles, \d+ compared, \d+ mismatches, \d+ AHB commands, "
                   r"variant \d+$")
ARCTAN = re.compile(r"^ARCTAN summary x=(\d+) checked=(\d+) differing=(\d+)$")
ARCTAN_DIFF = re.compile(r"^ARCTAN differ x=\d+ y=\d+ y_negative=[01] angles=\d+,\d+$")


# MUTATED COPIES
def load_mutants(path):
    with open(path, "rb") as handle:
        mutants = tomllib.load(handle)
    for name, mutant in mutants.items():
        for key in ("level", "lane", "change", "probe", "probe_note", "edit"):
            if key not in mutant:
                raise CheckError(f"{path}: mutant {name} has no {key}")
        mutant.setdefault("test_mode", "equal")
        if mutant["test_mode"] not in OUTCOMES:
            raise CheckError(f"{path}: mutant {name} has test_mode {mutant['test_mode']!r}, "
                             f"not {' or '.join(OUTCOMES)}")
    return mutants


def module_names(files):
    return [name for path in files
            for name in re.findall(r"^module\s+(\w+)", path.read_text(), flags=re.M)]


def is_package(path):
    return re.search(r"^package\s+\w+", path.read_text(), flags=re.M) is not None


def write_copy(sources, folder, suffix, edits=()):
    """The RTL with each edit applied exactly once and every module renamed with the suffix."""
    modules = module_names(sources)
    texts = {path.relative_to(ROOT).as_posix(): path.read_text() for path in sources}
    for edit in edits:
        if edit["file"] not in texts:
            raise CheckError(f"edit of {edit['file']}, which is not a module file of the design")
        count = texts[edit["file"]].count(edit["old"])
        if count != 1:
            raise CheckError(f"edit of {edit['file']}: the old text is found {count} times, not once: "
                             f"{edit['old'].strip().splitlines()[0]!r}")
        texts[edit["file"]] = texts[edit["file"]].replace(edit["old"], edit["new"])

    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    names = re.compile(r"\b(" + "|".join(modules) + r")\b")
    copies = []
    for name, text in texts.items():
        text = names.sub(lambda match: match.group(1) + suffix, text)
        left = sorted({match.group(1) for match in names.finditer(text)})
        if left:
            raise CheckError(f"the copy of {name} still names {', '.join(left)}")
        copies.append(folder / Path(name).name)
        copies[-1].write_text(text)
    return copies


def selected_edits(mutant, every_lane):
    """The mutant's edits with its instance filled in, the lane mask, and whether lanes take a port."""
    lane = int(mutant["lane"])
    test = "1'b1" if every_lane else f"l == {lane}"
    mask = (1 << LANES) - 1 if every_lane else 1 << lane
    literal = f"{LANES}'b{mask:0{LANES}b}"
    edits = []
    for edit in mutant["edit"]:
        new = edit["new"].replace("@LANE_TEST@", test).replace("@LANE_MASK@", literal)
        edits.append({"file": edit["file"], "old": edit["old"], "new": new})
    lane_port = any("@LANE_MASK@" in edit["new"] for edit in mutant["edit"])
    return edits, mask, lane_port


# BUILD AND RUN
def build(command, work, timeout):
    status, _ = run_logged(command, work / "build.log", timeout, cwd=work)
    if status != 0:
        raise CheckError(f"the bench did not build, see {work / 'build.log'}")


def run_one(binary, work, stimulus, cases, start, mode, timeout):
    log = work / "runs" / mode / f"{stimulus}.{start}.log"
    command = [binary, f"+test={stimulus}", f"+cases={cases}", STARTS[start],
               f"+test_mode={MODES[mode]}"]
    status, output = run_logged(command, log, timeout, cwd=ROOT)
    return status, output, log


def parse_run(stimulus, start, mode, status, output, log, bench_must_pass):
    outcome = {"stimulus": stimulus, "start": start, "mode": mode, "first": {}, "switch": {}}
    bench = passed = False
    modes = []
    for line in output.splitlines():
        if line.startswith("COMPARE"):
            if match := MODE.match(line):
                modes.append(int(match.group(1)))
            elif match := SUMMARY.match(line):
                keys = ("root", "fabric", "top", "lane", "probe", "probe_first", "valid")
                outcome.update(zip(keys, (int(value) for value in match.groups())))
            elif match := FIRST.match(line):
                outcome["first"][match.group(1)] = (int(match.group(2)), match.group(3))
            elif match := SWITCH.match(line):
                outcome["switch"][int(match.group(1))] = int(match.group(2))
            elif not DIFF.match(line) and not PROBE.match(line):
                raise CheckError(f"unparsed line in {log}: {line}")
        bench |= BENCH.match(line) is not None
        passed |= line == "BENCH PASS"
    if status != 0:
        raise CheckError(f"{stimulus} ended with {status}, see {log}")
    if not bench or "root" not in outcome or len(outcome["first"]) != 2:
        raise CheckError(f"{stimulus} ended without its summary lines, see {log}")
    if modes != [MODES[mode]]:
        raise CheckError(f"{stimulus} ran with test_mode {modes or 'unreported'}, not {MODES[mode]}, "
                         f"see {log}")
    if bench_must_pass and not passed:
        raise CheckError(f"the bench failed {stimulus} with the RTL at the ports, see {log}")
    return outcome


def compare(name, mutant, args, packages, modules, reference, stimuli, pool):
    work = (ROOT / args.work / name).resolve()
    edits, mask, lane_port = selected_edits(mutant, args.every_lane)
    copies = write_copy(modules, work / "mutant", "_mut", edits)

    probe = mutant["probe"].replace("@REF@", "u_ref").replace("@MUT@", "u_mut")
    command = shlex.split(args.verilate) + ["--binary", "--timing", "-j", "1", "-Wno-fatal",
                                            "--x-initial", "unique", "--top-module", "cpe_tb",
                                            "-Mdir", "obj", f"-DCPE_PROBE={probe}"]
    if lane_port:
        command.append("-DCPE_LANE_PORT")
    command += [str(path) for path in packages + reference + copies]
    command += [str(ROOT / path) for path in (args.sram_model, args.wrapper, args.bench)]
    for library in args.library:
        command += ["-v", library]
    build(command, work, args.timeout)

    # The bench's expected outputs are functional, so only functional runs must pass it.
    binary = work / "obj" / "Vcpe_tb"
    runs = [(stimulus, cases, start, mode, must_pass and mode == "functional")
            for mode in args.mode for stimulus, cases, must_pass in stimuli for start in args.start]
    jobs = [pool.submit(run_one, binary, work, stimulus, cases, start, mode, args.timeout)
            for stimulus, cases, start, mode, _ in runs]
    results = [parse_run(stimulus, start, mode, *job.result(), must_pass)
               for job, (stimulus, _, start, mode, must_pass) in zip(jobs, runs)]

    if lane_port:
        for outcome in results:
            seen = sum(on << lane for lane, on in outcome["switch"].items())
            if len(outcome["switch"]) != LANES or seen != mask:
                raise CheckError(f"{name}: the lanes switched on are {seen:08b}, not {mask:08b}")
    return results


def verdict(name, mutant, results, mode):
    """Prints the mutant's lines in one mode; returns equal, differs or never acted."""
    label = name if mode == "functional" else f"{name} in {mode} mode"
    groups = ("top", "lane") if mutant["level"] == "cpe_lane" else ("top",)
    for outcome in results:
        for group in groups:
            cycle, port = outcome["first"][group]
            if cycle >= 0:
                samples = sum(other[group] for other in results)
                print(f"MUTANT {label} DIFFERS at cycle {cycle} port {port}")
                print(f"mutant_compare: {label}: first in {outcome['stimulus']} from "
                      f"{outcome['start']}; {samples} samples differ at {group} ports over all runs")
                return "differs"

    cycles = sum(outcome["root"] for outcome in results)
    stimuli = len({outcome["stimulus"] for outcome in results})
    acted = [outcome for outcome in results if outcome["probe"] > 0]
    if not acted:
        print(f"MUTANT {label} NEVER ACTED cycles={cycles} stimuli={stimuli}")
        return "never acted"
    print(f"MUTANT {label} EQUAL cycles={cycles} stimuli={stimuli}")
    valid = sum(outcome["valid"] for outcome in results)
    print(f"mutant_compare: {label}: fec_valid high on some lane in {valid} of the {cycles} cycles")
    probe = sum(outcome["probe"] for outcome in results)
    print(f"mutant_compare: {label} ({mutant['change']}): {probe} {mutant['probe_note']}, "
          f"first in cycle {acted[0]['probe_first']} of {acted[0]['stimulus']}")
    if "lane" not in groups:
        inside = [outcome for outcome in results if outcome["first"]["lane"][0] >= 0]
        if inside:
            cycle, port = inside[0]["first"]["lane"]
            print(f"mutant_compare: {label}: {port} differs in cycle {cycle} of {inside[0]['stimulus']} "
                  f"while every port of cpe_top is equal")
    return "equal"


# ARCTANGENT
def arctangent(args, x):
    work = (ROOT / args.work / "arctan").resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / name for name in ("rtl/cpe_pkg.sv", "rtl/cpe_trig_pkg.sv", "rtl/cpe_arctan.sv",
                                        args.arctan_bench)]
    require(sources)
    command = shlex.split(args.verilate) + ["--binary", "--timing", "-j", "1", "-Wno-fatal",
                                            "--top-module", "arctan_tb", "-Mdir", "obj"]
    build(command + [str(path) for path in sources], work, args.timeout)
    log = work / f"x{x}.log"
    status, output = run_logged([work / "obj" / "Varctan_tb", f"+x={x}"], log, args.timeout, cwd=work)

    summary = None
    for line in output.splitlines():
        if line.startswith("ARCTAN"):
            if match := ARCTAN.match(line):
                summary = [int(value) for value in match.groups()]
            elif not ARCTAN_DIFF.match(line):
                raise CheckError(f"unparsed line in {log}: {line}")
    if status != 0 or summary is None or summary[0] != x:
        raise CheckError(f"the arctangent bench ended with {status} and no summary, see {log}")
    _, checked, differing = summary
    if differing:
        print(f"ARCTAN x={x} DIFFERS angles={differing} of {checked}")
    else:
        print(f"ARCTAN x={x} EQUAL angles={checked}")
    return differing == 0


def random_cases_module():
    path = ROOT / "tests" / "mutants" / "random_cases.py"
    require([path])
    spec = importlib.util.spec_from_file_location("random_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(
        description="Compares the RTL and each mutant at every port of cpe_top and its lanes in "
                    "every cycle, over the bench runs and random stimuli in functional and test "
                    "mode, and runs the block arctangent at x = 0 with either x sign.")
    parser.add_argument("--verilate", required=True, help="two-state simulator command")
    parser.add_argument("--library", action="append", default=[], help="cell models, read as a library")
    parser.add_argument("--mutant", action="append",
                        help=f"mutant to compare, also 'visible' (default {', '.join(SURVIVORS)})")
    parser.add_argument("--mutants", default="tests/mutants/mutants.toml")
    parser.add_argument("--every-lane", action="store_true",
                        help="mutate every lane or corrector, not only the one the sign-off drew")
    parser.add_argument("--design", default="designs/cpe_top.json")
    parser.add_argument("--bench", default="tb/cpe_tb.sv")
    parser.add_argument("--wrapper", default="tests/mutants/cpe_top_compare.sv")
    parser.add_argument("--sram-model", default="tb/fakeregfile_64x64.sv")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--run", action="append",
                        help="bench run, or none (default every +test= of the design)")
    parser.add_argument("--random", type=int, default=40, help="random stimuli")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first random stimulus")
    parser.add_argument("--cycles", type=int, default=5000, help="root cycles of a random stimulus")
    parser.add_argument("--start", action="append", choices=sorted(STARTS),
                        help="power-up value of every flop and memory (default both)")
    parser.add_argument("--mode", action="append", choices=sorted(MODES),
                        help="test_mode of both copies (default both)")
    parser.add_argument("--arctan-bench", default="tests/mutants/arctan_tb.sv")
    parser.add_argument("--arctan-x", type=int,
                        help="run only the arctangent bench, at this x magnitude")
    parser.add_argument("--work", default="build/mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each build or run")
    args = parser.parse_args()
    args.start = args.start or ["zeros", "ones"]
    args.mode = list(dict.fromkeys(args.mode or ["functional", "test"]))

    if args.arctan_x is not None:
        try:
            return 0 if arctangent(args, args.arctan_x) else 1
        except CheckError as error:
            print(f"mutant_compare: {error}", file=sys.stderr)
            print(f"ARCTAN x={args.arctan_x} NOT RUN")
            return 1

    names = args.mutant or list(SURVIVORS)
    done = []
    matched = {mode: 0 for mode in args.mode}
    arctan_equal = True
    try:
        require([Path(library) for library in args.library])
        mutants = load_mutants(ROOT / args.mutants)
        unknown = [name for name in names if name not in mutants]
        if unknown:
            raise CheckError(f"no mutant {', '.join(unknown)} in {args.mutants}")
        if "cpe_top_25" in names:
            arctan_equal = arctangent(args, 0)

        design = json.loads((ROOT / args.design).read_text())
        sources = [ROOT / path for path in design["files"]]
        require(sources + [ROOT / path for path in (args.bench, args.wrapper, args.sram_model)])
        packages = [path for path in sources if is_package(path)]
        modules = [path for path in sources if path not in packages]
        shared = {path.relative_to(ROOT).as_posix() for path in packages}
        for name in names:
            if shared & {edit["file"] for edit in mutants[name]["edit"]}:
                raise CheckError(f"{name} edits a package, which the two copies share")
        reference = write_copy(modules, (ROOT / args.work / "reference").resolve(), "_ref")

        runs = args.run or [word.split("=", 1)[1] for word in design["bench"]["plusargs"]
                            if word.startswith("+test=")]
        runs = [run for run in runs if run != "none"]
        stimuli = [(run, str((ROOT / args.cases).resolve()), True) for run in runs]
        random_cases = random_cases_module()
        folder = (ROOT / args.work / "stimuli").resolve()
        for seed in range(args.seed, args.seed + args.random):
            random_cases.write_case(folder / f"random_{seed}", seed, args.cycles)
            stimuli.append((f"random_{seed}", str(folder), False))
        if not stimuli:
            raise CheckError("no stimulus to run")
        print(f"mutant_compare: {len(runs)} bench runs and {args.random} random stimuli of "
              f"{args.cycles} root cycles, each from {' and '.join(args.start)}, "
              f"{'every instance' if args.every_lane else 'one instance'} mutated, "
              f"in {' and '.join(args.mode)} mode")

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for name in names:
                results = compare(name, mutants[name], args, packages, modules, reference, stimuli, pool)
                done.append(name)
                for mode in args.mode:
                    expected = "equal" if mode == "functional" else mutants[name]["test_mode"]
                    found = verdict(name, mutants[name],
                                    [outcome for outcome in results if outcome["mode"] == mode], mode)
                    if found == expected:
                        matched[mode] += 1
                    elif mode != "functional":
                        print(f"mutant_compare: {name} {found} in {mode} mode, {expected} is recorded")
    except CheckError as error:
        for name in names:
            if name not in done:
                print(f"MUTANT {name} NOT RUN")
        return cannot_run(NAME, error, LIMIT)

    parts = []
    if "functional" in matched:
        parts.append(f"{matched['functional']} of {len(names)} mutants equal")
    if "test" in matched:
        parts.append(f"{matched['test']} of {len(names)} as recorded in test mode")
    figure = f"{' and '.join(parts)} over {len(stimuli)} stimuli"
    if not arctan_equal:
        figure += ", the arctangent differs at x = 0"
    passed = all(count == len(names) for count in matched.values()) and arctan_equal
    return result(NAME, passed, figure, LIMIT)


if __name__ == "__main__":
    sys.exit(main())
