import os
import subprocess
import sys
from pathlib import Path

import pytest

import gen_cases

ROOT = Path(__file__).resolve().parents[1]
RELEASE_CASES = ROOT / "tests" / "cases"
GRADE_CASES = ROOT / "tests" / "cases-1200"
SMALLEST = "reset_fabric"


def generate(out, run, *options):
    # The unit tests narrow the angle, so the generator runs apart at the design's width.
    environment = {key: value for key, value in os.environ.items() if key != "CPE_ANGLE_BITS"}
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(out), "--only", run,
                    *options], env=environment, check=True, capture_output=True, timeout=120)
    return out / run


def differing_files(made, committed):
    names = sorted({path.name for path in made.iterdir()} | {path.name for path in committed.iterdir()})
    return [name for name in names
            if not (made / name).is_file() or not (committed / name).is_file()
            or (made / name).read_bytes() != (committed / name).read_bytes()]


def command_rows(rows):
    """ahb.hex rows with the expected data of slip-count reads cleared, which the model fills in."""
    first = gen_cases.slip_count_address(0)
    end = gen_cases.slip_count_address(gen_cases.model.LANES, clear=True)
    cleared = []
    for row in rows:
        op, address = int(row[:8], 16) & 0xFF, int(row[8:16], 16)
        if op == 2 and first <= address < end:
            row = row[:16] + "0" * 8 + row[24:]
        cleared.append(row)
    return cleared


def committed_commands(folder, run):
    lines = (folder / run / "ahb.hex").read_text().splitlines()
    return command_rows(line for line in lines if not line.startswith("//"))


def commands_at(monkeypatch, ratio, run):
    monkeypatch.setattr(gen_cases, "FABRIC_CYCLE", ratio)
    return command_rows(gen_cases.RUNS[run]().ahb.text())


# RATIO
def test_ratio_from_periods():
    assert gen_cases.clock_ratio(0.888889, 4.0) == 4.5
    assert gen_cases.clock_ratio(0.833333, 4.0) == 4.8
    assert gen_cases.FABRIC_CYCLE == 4.5


def test_bounds_of_release_one():
    assert gen_cases.fabric_cycles(1, 0.5) == 5.0
    assert gen_cases.fabric_cycles(4, 3 * gen_cases.QUARTER) == 30.0
    assert gen_cases.fabric_cycles(3, 26.5) == 40.0


# WHOLE RUNS
@pytest.mark.parametrize("options", [(), ("--root-period-ns", "0.888889", "--fabric-period-ns", "4.0")])
def test_release_periods_reproduce_committed_run(tmp_path, options):
    made = generate(tmp_path, SMALLEST, *options)
    assert differing_files(made, RELEASE_CASES / SMALLEST) == []


def test_grade_reproduces_its_run(tmp_path):
    made = generate(tmp_path, SMALLEST, "--root-period-ns", "0.833333")
    assert differing_files(made, GRADE_CASES / SMALLEST) == []
    assert "--root-period-ns 0.833333" in (made / "GENERATED").read_text()
    assert "GENERATED" in differing_files(made, RELEASE_CASES / SMALLEST)


# COMMAND LISTS
@pytest.mark.parametrize("run", ["tracker", "acquire"])
def test_command_list_follows_ratio(monkeypatch, run):
    release = commands_at(monkeypatch, 4.5, run)
    grade = commands_at(monkeypatch, 4.8, run)
    assert release == committed_commands(RELEASE_CASES, run)
    assert grade == committed_commands(GRADE_CASES, run)
    assert release != committed_commands(GRADE_CASES, run)
    assert grade != committed_commands(RELEASE_CASES, run)


# CUT READ
@pytest.mark.parametrize("folder, options", [(RELEASE_CASES, ()), (GRADE_CASES, ("--root-period-ns", "0.833333"))])
def test_cut_read_expects_each_lane_after_the_cut(tmp_path, folder, options):
    made = generate(tmp_path, "cut_read", *options)
    assert differing_files(made, folder / "cut_read") == []
    rows = [line for line in (made / "ahb.hex").read_text().splitlines() if not line.startswith("//")]
    cut = next(index for index, row in enumerate(rows) if int(row[:8], 16) & 0xFF == 8)
    assert int(rows[cut - 1][24:], 16) == 0

    # every read after the cut expects its own lane's count, and no two in a row expect the same
    counts = gen_cases.RUNS["cut_read"]().expect["counts"]
    first = gen_cases.slip_count_address(0)
    reads = [(int(row[8:16], 16), int(row[16:24], 16), int(row[24:], 16)) for row in rows[cut + 1:-1]]
    assert len(reads) >= 3
    for address, data, mask in reads:
        assert mask == 0xFFFFFFFF and data == counts[(address - first) // 4]
    assert all(one[1] != two[1] for one, two in zip(reads, reads[1:]))
