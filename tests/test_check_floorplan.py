import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"


def run_check(def_name, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(ROOT / "flow" / "settings" / "cpe_lane.tcl"),
               "--lef", str(CASES / "tiny.lef"), *extra, str(CASES / def_name)]
    return subprocess.run(command, capture_output=True, text=True)


def test_lane_layout_meets_targets():
    result = run_check("lane_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failed" in result.stdout


def test_pin_on_wrong_side_fails():
    result = run_check("lane_bad_pin.def")
    assert result.returncode == 1
    assert "FAIL pins: 1 on the wrong side: rx_valid on east, target west" in result.stdout


def test_missing_lef_view_fails():
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(ROOT / "flow" / "settings" / "cpe_lane.tcl"),
               str(CASES / "lane_good.def")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "lef: no view of" in result.stdout
