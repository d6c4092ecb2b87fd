import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks" / "floorplan"


def run_check(def_name, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "floorplan_figures.py"),
               "--lef", str(CASES / "cells.lef"), *extra, str(CASES / def_name)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_block_at_its_utilization_passes():
    result = run_check("block_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "utilization 54.0%, aspect 2.00:1 (limit 54% +-2, aspect 2:1)" in result.stdout


def test_dense_block_fails():
    result = run_check("block_dense.def")
    assert result.returncode == 1
    assert "CHECK floorplan_figures FAIL block block_dense utilization 57.0%" in result.stdout


def test_long_block_fails():
    result = run_check("block_long.def")
    assert result.returncode == 1
    assert "utilization 54.0%, aspect 3.00:1" in result.stdout


def test_wide_channel_fails():
    result = run_check("top_channels.def", "--partition", "lane")
    assert result.returncode == 1
    assert "CHECK floorplan_figures FAIL top top_channels channel 15.000 um (limit 12 um)" \
        in result.stdout


def test_channels_at_the_plan_pass():
    result = run_check("top_good.def", "--partition", "lane")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "channel 10.000 um (limit 12 um)" in result.stdout


def test_missing_view_fails():
    command = [sys.executable, str(ROOT / "scripts" / "floorplan_figures.py"),
               "--lef", str(CASES / "cells.lef"), "--partition", "lane",
               str(ROOT / "tests" / "cases" / "checks" / "slvt" / "block_fast.def")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "CHECK floorplan_figures FAIL not run" in result.stdout
    assert "no LEF view of" in result.stderr
