import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/checks"


def run_check(work, *extra):
    arguments = " ".join(("--work", f"build/checks/tests/{work}") + extra)
    command = ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk",
               "check-latency", f"ARGS_latency={arguments}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_design_meets_latency():
    result = run_check("latency")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK latency PASS 23 cycles, state update 4 cycles after capture" in result.stdout


def test_tighter_limit_fails():
    result = run_check("latency_limit", "--limit", "20")
    assert result.returncode != 0
    assert "CHECK latency FAIL 23 cycles" in result.stdout
    assert "(limit 20 cycles" in result.stdout


def test_late_tracker_capture_fails():
    result = run_check("latency_patched", "--patch", f"{CASES}/tracker_extra_stage.patch")
    assert result.returncode != 0
    assert "CHECK latency FAIL 27 cycles, state update 8 cycles after capture" in result.stdout
