import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/checks"
MAKEFILES = ["-f", "constraints/grades.mk", "-f", "tools/tools.mk", "-f", "scripts/checks.mk"]


def run_check(grade, work, *extra, runs=None):
    arguments = " ".join(("--work", f"build/checks/tests/{work}") + extra)
    command = ["make", "--no-print-directory", *MAKEFILES, f"check-bench_runs-{grade}",
               f"ARGS_bench_runs={arguments}"]
    if runs:
        command.append(f"BENCH_RUNS={runs}")
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("grade", ["1125", "1200"])
def test_design_passes(grade):
    result = run_check(grade, f"bench_runs_{grade}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK bench_runs PASS 2 of 2 runs pass" in result.stdout


def test_old_register_file_fails():
    # Release 1.2's register file answers the lane 2 read behind the cut with lane 0's count.
    result = run_check("1125", "bench_runs_old", "--patch", f"{CASES}/crossings_old_rtl.patch",
                       runs="cut_read")
    assert result.returncode != 0
    assert "CHECK bench_runs FAIL 0 of 1 runs pass" in result.stdout
    assert "address 0x00000028): read 0x00000002, expected 0x00000001" in result.stdout


# With commit_accept taken while the fabric reset is low, the CTRL write that the reset cuts
# commits the other shadow map at the cut edge, so STATUS reads COMMIT_BUSY after the reset.
@pytest.mark.parametrize("grade", ["1125", "1200"])
def test_commit_at_cut_fails(grade):
    result = run_check(grade, f"bench_runs_commit_at_cut_{grade}", "--patch",
                       f"{CASES}/commit_at_cut_rtl.patch", runs="cut_commit")
    assert result.returncode != 0
    assert "CHECK bench_runs FAIL 0 of 1 runs pass" in result.stdout
    assert ("AHB command 21 (op 2, size 2, address 0x00000008): read 0x00000001, expected "
            "0x00000000 under mask 0x00000003") in result.stdout


def test_missing_run_fails():
    result = run_check("1125", "bench_runs_missing", "--run", "no_such_run")
    assert result.returncode != 0
    assert "CHECK bench_runs FAIL not run" in result.stdout
