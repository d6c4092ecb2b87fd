#!/usr/bin/env python3
"""Rank the failing endpoints of a routed level by kind, and measure each west port bit's window."""
import argparse
import collections
import os
import re
import shlex
import sys
from pathlib import Path

from checklib import ROOT, CheckError, require, run_logged
from clock_figures import ROLES, export, libraries

LINE = re.compile(r"^(PATH|WINDOW) side=(max|min) slack=(-?[\d.]+|INF) from=(\S+) to=(\S+) "
                  r"launch=(\S+) capture=(\S+) stages=(\d+)$")
RELATED = {"clk_root", "clk_half", "clk_quarter"}
UNIT = re.compile(r"(?:u_lane\[\d+\][./])?(u_[a-z_]+)")


def session(args, corner, netlists, spefs, work):
    log = work / f"{corner}_endpoints.log"
    environment = [f"LIBS={' '.join(map(str, libraries(args.platform, corner)))}",
                   f"NETLISTS={' '.join(map(str, netlists))}", f"LEVEL={args.level}",
                   f"SDC={ROOT / args.sdc}",
                   f"SPEFS={' '.join(f'{path} {spef}' for path, spef in spefs)}",
                   "OPEN_GATES=", f"SIGNOFF_ROLE={ROLES[corner]}",
                   f"ROOT_PERIOD_PS={os.environ.get('ROOT_PERIOD_PS', '')}",
                   "PIN_CLOCKS=", "PIN_BLOCKS=", f"WINDOW_INPUTS={args.window_inputs}",
                   f"WINDOW_OUTPUTS={args.window_outputs}"]
    script = ROOT / "scripts" / "endpoints.tcl"
    status, output = run_logged(["env", *environment, *shlex.split(args.sta), str(script)], log,
                                args.timeout, cwd=ROOT)
    if status != 0 or "ENDPOINTS done" not in output:
        raise CheckError(f"endpoints at {corner} ended with {status}, see {log}")
    return parse(output, corner)


def parse(output, corner):
    paths = []
    for line in output.splitlines():
        if line.startswith(("PATH ", "WINDOW ")):
            match = LINE.match(line)
            if not match:
                raise CheckError(f"endpoints at {corner}: unparsed line: {line}")
            kind, side, slack, start, end, launch, capture, stages = match.groups()
            paths.append({"corner": corner, "line": kind, "side": side,
                          "slack": float("inf") if slack == "INF" else float(slack),
                          "from": start, "to": end, "launch": launch, "capture": capture,
                          "stages": int(stages)})
    return paths


def unit(name):
    match = UNIT.search(name.replace("/", "."))
    return match.group(1) if match else "-"


def kind(path):
    start, end = path["from"], path["to"]
    if "/" not in start and start.startswith("rx_") or end.startswith("dec_"):
        return "west window"
    if end.startswith("fec_"):
        return "fec_ outputs"
    if start.startswith("scan_in"):
        return "scan_in in func"
    if "fakeregfile" in start + end or "u_sram" in start + end or "_sram" in start + end:
        return "SRAM paths"
    if "ahb_" in start + end or "clk_fabric" in (path["launch"], path["capture"]):
        return "fabric"
    if path["launch"] in RELATED and path["capture"] in RELATED \
            and path["launch"] != path["capture"]:
        return f"crossing {path['launch']} to {path['capture']}"
    if end.endswith(("/ENA", ".ENA", "/SE")):
        return "clock gate enables"
    if path["capture"] in ("clk_half", "clk_quarter"):
        return f"{path['capture']} logic"
    if path["capture"] == "clk_root":
        return "root logic"
    return "other"


def rank(paths, side, corner):
    groups = collections.defaultdict(list)
    for path in paths:
        if path["line"] == "PATH" and path["side"] == side and path["corner"] == corner:
            groups[(kind(path), unit(path["to"]))].append(path)
    rows = []
    for (name, where), members in groups.items():
        worst = min(members, key=lambda path: path["slack"])
        rows.append((name, where, len(members), worst["slack"],
                     sum(path["slack"] for path in members), worst))
    return sorted(rows, key=lambda row: row[3])


def windows(paths):
    """Worst setup slack at SS and hold slack at FF of each west port bit."""
    bits = collections.defaultdict(dict)
    for path in paths:
        if path["line"] != "WINDOW":
            continue
        port = path["from"] if "/" not in path["from"] and path["from"].startswith("rx_") \
            else path["to"]
        key = ("setup", path["corner"]) if path["side"] == "max" else ("hold", path["corner"])
        bits[port][key] = min(path["slack"], bits[port].get(key, float("inf")))
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCES=DATABASE")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--window-inputs", default="rx_*")
    parser.add_argument("--window-outputs", default="dec_*")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not os.environ.get("ROOT_PERIOD_PS"):
        print("grade_trial: ROOT_PERIOD_PS is not set", file=sys.stderr)
        return 1
    try:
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
        paths = []
        for corner in ("ss", "ff"):
            paths += session(args, corner, netlists, spefs, work)
    except (CheckError, OSError) as error:
        print(f"grade_trial: {error}", file=sys.stderr)
        return 1

    with open(work / "paths.tsv", "w") as handle:
        handle.write("corner\tline\tside\tslack\tfrom\tto\tlaunch\tcapture\tstages\tkind\n")
        for path in paths:
            handle.write("\t".join(str(path[key]) for key in
                                   ("corner", "line", "side", "slack", "from", "to", "launch",
                                    "capture", "stages")) + f"\t{kind(path)}\n")
    for side, corner, title in (("max", "ss", "setup at SS"), ("min", "ff", "hold at FF")):
        rows = rank(paths, side, corner)
        print(f"FAILING {title}: {sum(row[2] for row in rows)} endpoints")
        for name, where, count, worst, total, path in rows:
            print(f"  {name:32s} {where:22s} {count:6d} worst {worst:7.1f} ps total "
                  f"{total:9.1f} ps  {path['from']} -> {path['to']} ({path['stages']} points)")
    bits = windows(paths)
    if bits:
        print(f"WINDOWS {len(bits)} west bits (setup at SS + hold at FF)")
        ordered = sorted(bits.items(), key=lambda item: item[1].get(("setup", "ss"), 0)
                         + item[1].get(("hold", "ff"), 0))
        for port, figures in ordered[:args_limit(ordered)]:
            setup, hold = figures.get(("setup", "ss")), figures.get(("hold", "ff"))
            print(f"  {port:24s} setup {setup:7.1f} hold {hold:7.1f} window {setup + hold:7.1f}")
        with open(work / "windows.tsv", "w") as handle:
            handle.write("port\tsetup_ss\thold_ss\tsetup_ff\thold_ff\n")
            for port, figures in sorted(bits.items()):
                handle.write(f"{port}\t" + "\t".join(
                    str(figures.get(key, "")) for key in
                    (("setup", "ss"), ("hold", "ss"), ("setup", "ff"), ("hold", "ff"))) + "\n")
    return 0


def args_limit(ordered):
    return min(len(ordered), 20)


if __name__ == "__main__":
    sys.exit(main())
