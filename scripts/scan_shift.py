#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

from checklib import ROOT, CheckError, cannot_run, require, result, run_logged

NAME = "scan_shift"
CHAIN_LINE = re.compile(r"^scan: chain (\d+) has (\d+) flops$")
OUTPUT = re.compile(r"^SCAN chain=(\d+) in=([01xz]+) out=([01xz]+)$")
DONE = re.compile(r"^SCAN done chains=(\d+) cycles=(\d+)$")
# Spare flops have every input tied and stand on no chain, so they are counted apart.
SCAN_CELL = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s+\\?(\S+)", re.MULTILINE)


def scan_flops(text):
    names = SCAN_CELL.findall(text)
    spares = [name for name in names if name.startswith("spare_")]
    return len(names) - len(spares), len(spares)
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
MARGIN = 64


def chain_lengths(log):
    """Each chain's own flops, from the lines that the scan stage prints."""
    lengths = {}
    for line in Path(log).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise CheckError(f"{log}: no complete list of chains")
    return [lengths[chain] for chain in range(len(lengths))]


def chain_set(text):
    chains = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.update(range(int(first), int(last or first) + 1))
    return chains


def kit_models(kit, work):
    """The kit's models as they are for RVT, and renamed copies for LVT and SLVT."""
    models = []
    folder = work / "models"
    folder.mkdir(parents=True, exist_ok=True)
    for name in KIT_FILES:
        source = Path(kit) / name
        require([source])
        models.append(source)
        text = source.read_text()
        for flavour in ("L", "SL"):
            copy = folder / f"{flavour}_{name}"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)
    return models


def measured_length(driven, seen):
    """The shift count after which the output repeats the input, and whether it is inverted."""
    for delay in range(len(seen) - MARGIN):
        for inverted in (0, 1):
            if all(seen[k] in "01" and int(seen[k]) == int(driven[k - delay]) ^ inverted
                   for k in range(delay, len(seen))):
                return delay + 1, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(
        description="Shift a stream through every scan chain of a netlist and check that "
                    "it arrives after exactly the chain's length.")
    parser.add_argument("--simulate", required=True, help="four-state simulator command")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist, the level's own first, then its hardened blocks")
    parser.add_argument("--chains", required=True, help="the scan stage's log of the level")
    parser.add_argument("--block", action="append", default=[], metavar="LOG:CHAINS",
                        help="a block's scan log and the level's chains that pass through it")
    parser.add_argument("--top", action="store_true", help="the level is cpe_top")
    parser.add_argument("--sram-model", default="tb/fakeregfile_64x64.sv")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()
    limit = "each chain its length"

    try:
        work = (ROOT / args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlists = [Path(netlist).resolve() for netlist in args.netlist]
        require(netlists + [ROOT / args.bench, ROOT / args.sram_model, Path(args.chains)])

        # EXPECTED LENGTHS
        own = chain_lengths(args.chains)
        expected = list(own)
        text = netlists[0].read_text()
        level = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
        if not level:
            raise CheckError(f"{netlists[0]}: no module")
        level = level.group(1)
        flops, spares = scan_flops(text)
        print(f"{NAME}: {flops} scan flops, {spares} spare flops (spare_*) counted apart in "
              f"{netlists[0].name}")
        if flops != sum(own):
            raise CheckError(f"{netlists[0]} has {flops} scan flops, and {args.chains} chains "
                             f"{sum(own)}")
        for number, block in enumerate(args.block):
            log, _, chains = block.rpartition(":")
            block_lengths = chain_lengths(log)
            if number + 1 < len(netlists):
                block_flops, _ = scan_flops(netlists[number + 1].read_text())
                if block_flops != sum(block_lengths):
                    raise CheckError(f"{netlists[number + 1]} has {block_flops} scan flops, and "
                                     f"{log} chains {sum(block_lengths)}")
            for chain in chain_set(chains):
                expected[chain] += sum(block_lengths)
        cycles = max(expected) + 2 * MARGIN

        # SIMULATION
        command = shlex.split(args.simulate) + [str(path) for path in netlists]
        command += [str(ROOT / args.sram_model), str(ROOT / args.bench)]
        for model in kit_models(args.kit_models, work):
            command += ["-v", str(model)]
        command += ["--top", "scan_shift_tb", "+nospecify", f"+cycles={cycles}"]
        if args.top:
            command.append("+define+SCAN_TOP")
        status, output = run_logged(command, work / "sim.log", args.timeout, cwd=work)
    except (CheckError, OSError, ValueError) as error:
        return cannot_run(NAME, error, limit)

    streams = {}
    done = None
    for line in output.splitlines():
        if not line.startswith("SCAN"):
            continue
        match = OUTPUT.match(line)
        if match:
            streams[int(match.group(1))] = (match.group(2), match.group(3))
            continue
        match = DONE.match(line)
        if match:
            done = int(match.group(1))
            continue
        return cannot_run(NAME, f"the bench says: {line[:200]}", limit)
    if status != 0 or done is None:
        return cannot_run(NAME, f"the simulation ended with {status} and no result, see "
                          f"{work / 'sim.log'}", limit)
    if done != len(expected) or sorted(streams) != list(range(len(expected))):
        return cannot_run(NAME, f"the bench shifted {done} chains, the scan log lists "
                          f"{len(expected)}", limit)

    wrong = 0
    measured = []
    for chain, want in enumerate(expected):
        length, inverted = measured_length(*streams[chain])
        measured.append(length)
        polarity = want % 2
        if length != want or inverted != polarity:
            wrong += 1
            found = "no repeat of the input" if length is None else \
                f"{length} flops{', inverted' if inverted else ''}"
            print(f"{NAME}: chain {chain} gives {found}, expected {want} flops"
                  f"{', inverted' if polarity else ''}")
    lengths = " ".join("-" if length is None else str(length) for length in measured)
    print(f"{NAME}: chain lengths {lengths}")
    return result(NAME, wrong == 0, f"{level} {len(expected) - wrong} of {len(expected)} chains",
                  limit)


if __name__ == "__main__":
    sys.exit(main())
