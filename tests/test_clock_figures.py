import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks" / "clocks"
CHECKS = ("timing", "crossing", "skew", "insertion", "pins", "lead")


def judge(check, recorded):
    command = [sys.executable, str(ROOT / "scripts" / "clock_figures.py"), "--check", check,
               "--level", "cpe_top", "--routed", "unused", "--sdc", "func=unused",
               "--sdc", "shift=unused", "--pnr", "unused", "--sta", "unused",
               "--platform", "unused", "--work", "unused", "--recorded", str(CASES / recorded)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


@pytest.mark.parametrize("check", CHECKS)
def test_recorded_runs_within_limits_pass(check):
    result = judge(check, "meeting")
    assert result.returncode == 0, result.stdout + result.stderr
    assert " PASS cpe_top " in result.stdout


@pytest.mark.parametrize("check, figure", [
    ("timing", "CHECK flat_timing FAIL cpe_top setup 12.5 ps, hold -4.2 ps (limit 0 ps)"),
    ("crossing", "CHECK crossing_skew FAIL cpe_top 130.0 ps from clk_quarter to clk_root at ss"),
    ("skew", "CHECK domain_skew FAIL cpe_top 270.0 ps on clk_root at ss (limit 100 ps)"),
    ("insertion", "CHECK insertion_delay FAIL cpe_top root 650.0 ps, divided 640.0 ps"),
    ("pins", "71.0 ps at u_lane[0] at ss (budget 55) (limit fast 40 ps, slow 55 ps)"),
    ("lead", "CHECK sram_lead FAIL cpe_top 2 SRAM clock pins at ss, farthest 98.5 ps at "
             "u_lane[3]/u_delay_line.u_sram_x.u_macro/rclk (limit 50 +- 5 ps at ss)"),
])
def test_recorded_runs_over_limits_fail(check, figure):
    result = judge(check, "late")
    assert result.returncode == 1
    assert figure in result.stdout


def test_missing_record_fails():
    result = judge("timing", "no_such_folder")
    assert result.returncode == 1
    assert "CHECK flat_timing FAIL not run" in result.stdout


@pytest.mark.parametrize("layout, reason", [
    ("no_tree.def", "clk_root has no tree buffer ahead of its 1 loads"),
    ("unrouted_tree.def", "clk_root has a tree but no routed wires"),
])
def test_layout_without_clock_tree_fails(layout, reason):
    command = ["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f",
               "scripts/checks.mk", "check-clocks-case", f"CASE_DB={CASES / layout}",
               f"CASE_WORK=build/checks/tests/clocks_{Path(layout).stem}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert "CHECK flat_timing FAIL no clock tree (limit 0 ps)" in result.stdout
    assert reason in result.stderr
