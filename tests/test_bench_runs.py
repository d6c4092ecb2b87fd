import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/checks"
MAKEFILES = ["-f", "constraints/grades.mk", "-f", "tools/tools.mk", "-f", "scripts/checks.mk"]


def run_check(grade, work, *extra):
    arguments = " ".join(("--work", f"build/checks/tests/{work}") + extra)
    command = ["make", "--no-print-directory", *MAKEFILES, f"check-bench_runs-{grade}",
               f"ARGS_bench_runs={arguments}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("grade", ["1125", "1200"])
def test_design_passes(grade):
    result = run_check(grade, f"bench_runs_{grade}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK bench_runs PASS 1 of 1 runs pass" in result.stdout


def test_old_register_file_fails():
    # Release 1.2's register file answers the lane 2 read behind the cut with lane 0's count.
    result = run_check("1125", "bench_runs_old", "--patch", f"{CASES}/crossings_old_rtl.patch")
    assert result.returncode != 0
    assert "CHECK bench_runs FAIL 0 of 1 runs pass" in result.stdout
    assert "address 0x00000028): read 0x00000002, expected 0x00000001" in result.stdout


def test_missing_run_fails():
    result = run_check("1125", "bench_runs_missing", "--run", "no_such_run")
    assert result.returncode != 0
    assert "CHECK bench_runs FAIL not run" in result.stdout
