import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ci_gate"


def unmatched_pattern():
    """The timer's warnings for objects that match nothing, as the make include gives them."""
    for line in (ROOT / "tools" / "tools.mk").read_text().splitlines():
        if line.startswith("SDC_UNMATCHED"):
            return line.split("=", 1)[1].strip()
    raise AssertionError("tools/tools.mk has no SDC_UNMATCHED")


def run_gate(tmp_path, case=None, drop=()):
    """The clean reports, with the files of one bad case laid over them."""
    reports = tmp_path / "gate"
    shutil.copytree(CASES / "clean", reports)
    if case:
        for path in (CASES / case).iterdir():
            shutil.copy(path, reports / path.name)
    for name in drop:
        (reports / name).unlink()
    command = [sys.executable, str(ROOT / "scripts" / "ci_gate.py"), "--reports", str(reports),
               "--log", str(reports / "log_excerpt.txt"), "--unmatched", unmatched_pattern()]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_reports_pass(tmp_path):
    result = run_gate(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert " 0 failed" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("unconstrained", "FAIL check_setup: There are 4 unconstrained endpoints."),
    ("unmatched", "FAIL sdc: 2 constraint objects or lists match nothing, such as "
                  "[WARNING STA-0366] port 'rx_valid_n' not found."),
    ("macro_outside", "FAIL placement: check_placement fails: Outside_die_failures "
                      "(u_delay_line.u_sram_x.u_macro)"),
    ("macro_overlap", "FAIL placement: check_placement fails: Macro_overlap_failures "
                      "(u_delay_line.u_sram_y.u_macro)"),
    ("macro_off_grid", "FAIL macros: u_delay_line.u_sram_x.u_macro off the 5 unit grid"),
    ("supply_unconnected", "FAIL supply pins: 1 of 33998 not on a net of their kind, such as "
                           "unconnected _24958_ VDD"),
    ("power_grid", "FAIL power grid: check_power_grid fails on VDD "
                   "(Unconnected instance, Unconnected shape)"),
    ("incomplete", "FAIL summary: the session stopped before its end"),
])
def test_bad_input_fails(tmp_path, case, message):
    result = run_gate(tmp_path, case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_gate(tmp_path, drop=["check_setup.rpt"])
    assert result.returncode == 1
    assert "FAIL reports: missing check_setup.rpt" in result.stdout


def test_unparsed_line_fails(tmp_path):
    result = run_gate(tmp_path, "unparsed")
    assert result.returncode == 1
    assert "FAIL check_setup: unparsed lines" in result.stdout
