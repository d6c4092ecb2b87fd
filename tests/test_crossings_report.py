import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks" / "crossings"
PIN_CLOCKS = ["--pin-clocks", "clk_root clk_half"]


def report(recorded, out, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "crossings_report.py"), "--level", "cpe_top",
               "--routed", "unused", "--block", "u_lane*=unused",
               "--sdc", f"func={CASES / 'func.sdc'}", "--sdc", f"shift={CASES / 'shift.sdc'}",
               "--clocks", "clk_root clk_half", "--gate-test-port", "test_mode",
               "--pnr", "unused", "--sta", "unused", "--platform", "unused", "--work", "unused",
               "--pin-budgets", str(CASES / "pins.tcl"), "--out", str(out),
               "--recorded", str(recorded), *extra]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def edited_copy(tmp_path, keep):
    """The meeting logs with only the lines that keep() accepts."""
    folder = tmp_path / "recorded"
    shutil.copytree(CASES / "meeting", folder)
    for log in folder.glob("*.log"):
        log.write_text("".join(line for line in log.read_text().splitlines(keepends=True)
                               if keep(log.stem, line)))
    return folder


def test_lanes_within_budget_pass(tmp_path):
    out = tmp_path / "report.rst"
    result = report(CASES / "meeting", out, *PIN_CLOCKS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK crossings_report PASS cpe_top" in result.stdout
    text = out.read_text()
    assert "Pin arrival at the lanes\n" in text
    assert ".. list-table:: SS, slow budget" in text
    assert ".. list-table:: FF, fast budget" in text
    assert ("   * - ``u_lane[0]``\n     - 49.0\n     - 34.0\n     - 49.0\n     - 55\n"
            "     - ``spine_clk_root_entry/Y``\n     - within\n") in text
    assert "over the budget" not in text
    assert "The worst pin arrival is 49.0 ps at u_lane[0] at SS, against a budget of 55 ps." in text


def test_lane_over_budget_fails(tmp_path):
    out = tmp_path / "report.rst"
    result = report(CASES / "late", out, *PIN_CLOCKS)
    assert result.returncode == 1
    assert "CHECK crossings_report FAIL cpe_top worst skew 42.8 ps" in result.stdout
    assert "1 misses" in result.stdout
    miss = "pin arrival 60.0 ps at u_lane[1] at SS, over the slow budget of 55 ps"
    assert f"crossings_report: {miss}" in result.stderr
    text = out.read_text()
    assert f"* FAIL {miss}." in text
    assert ("   * - ``u_lane[1]``\n     - 60.0\n     - 39.0\n     - 60.0\n     - 55\n"
            "     - ``spine_clk_root_entry/Y``\n     - over the budget\n") in text


@pytest.mark.parametrize("keep, extra, reason", [
    (lambda stem, line: not (stem == "ff_func" and line.startswith("PINS")), PIN_CLOCKS,
     "timer at ff in func mode: no pin arrivals, though clk_root and clk_half were asked for"),
    (lambda stem, line: not line.startswith("PINS"), PIN_CLOCKS,
     "timer at ff in func mode: no pin arrivals"),
    (lambda stem, line: not line.startswith("PINS block=u_lane[1]") or stem != "ss_func",
     PIN_CLOCKS, "the corners give pin arrivals at different blocks"),
    (lambda stem, line: True, ["--pin-clocks", "clk_root clk_quarter"],
     "pin arrivals at u_lane[0] of clk_root and clk_half, against clk_root and clk_quarter"),
    (lambda stem, line: True, [], "timer at ff in func mode: pin arrivals that were not asked for"),
], ids=["one_corner_without", "none", "blocks_differ", "other_clocks", "not_asked_for"])
def test_pin_arrivals_not_as_asked_fail(tmp_path, keep, extra, reason):
    out = tmp_path / "report.rst"
    result = report(edited_copy(tmp_path, keep), out, *extra)
    assert result.returncode == 1
    assert "CHECK crossings_report FAIL not run" in result.stdout
    assert reason in result.stderr
    assert not out.exists()


def test_unparsed_pin_line_fails(tmp_path):
    recorded = edited_copy(tmp_path, lambda stem, line: True)
    log = recorded / "ss_func.log"
    log.write_text(log.read_text().replace("credit=6.0", "credit=n/a", 1))
    result = report(recorded, tmp_path / "report.rst", *PIN_CLOCKS)
    assert result.returncode == 1
    assert "CHECK crossings_report FAIL not run" in result.stdout
    assert "timer at ss in func mode: unparsed line: PINS block=u_lane[0]" in result.stderr


def test_missing_budget_fails(tmp_path):
    budgets = tmp_path / "pins.tcl"
    budgets.write_text("set pin_arrival_budgets {slow 55}\n")
    result = report(CASES / "meeting", tmp_path / "report.rst", *PIN_CLOCKS,
                    "--pin-budgets", str(budgets))
    assert result.returncode == 1
    assert "CHECK crossings_report FAIL not run" in result.stdout
    assert "gives no budget for the fast corner" in result.stderr


def test_without_pin_clocks_the_section_is_left_out(tmp_path):
    out = tmp_path / "report.rst"
    recorded = edited_copy(tmp_path, lambda stem, line: not line.startswith("PINS"))
    result = report(recorded, out)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    assert "Pin arrival at the lanes" not in text
    assert "* Pin arrivals at the hardened blocks are not measured" in text
