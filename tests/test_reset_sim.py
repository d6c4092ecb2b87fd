import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/checks"


def run_check(work, *extra):
    arguments = " ".join(("--work", f"build/checks/tests/{work}") + extra)
    command = ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk",
               "check-reset_sim", f"ARGS_reset_sim={arguments}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_design_is_known_after_reset():
    result = run_check("reset_sim")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK reset_sim PASS 0 unknown from root edge 8 (limit 0 unknown)" in result.stdout


def test_lane_clear_without_reset_fails():
    result = run_check("reset_sim_patched", "--patch", f"{CASES}/lane_clear_unreset.patch")
    assert result.returncode != 0
    assert "CHECK reset_sim FAIL" in result.stdout
    assert "u_lane[*].u_root_gate.enable" in result.stdout


def test_one_cycle_root_reset_fails():
    # The lanes' half-rate flops see no edge inside a reset of one root cycle.
    result = run_check("reset_sim_short", "+root_reset=1")
    assert result.returncode != 0
    assert "CHECK reset_sim FAIL" in result.stdout
    assert "u_lane[*].est_valid" in result.stdout


def test_missing_bench_fails():
    result = run_check("reset_sim_missing", "--bench", "tests/no_such_tb.sv")
    assert result.returncode != 0
    assert "CHECK reset_sim FAIL not run" in result.stdout
