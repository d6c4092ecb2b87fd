import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks" / "scan"


def run_check(netlist, work):
    command = ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk",
               "-s", "check-scan_shift-case",
               f"CASE_NETLIST={CASES / netlist}", f"CASE_CHAINS={CASES / 'lane_scan.log'}",
               f"CASE_WORK=build/checks/tests/{work}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def test_stitched_chains_pass():
    result = run_check("lane_good.v", "scan_good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK scan_shift PASS cpe_lane 4 of 4 chains" in result.stdout
    assert "chain lengths 3 3 3 4" in result.stdout


def test_swapped_chain_wires_fail():
    result = run_check("lane_swapped.v", "scan_swapped")
    assert result.returncode != 0
    assert "CHECK scan_shift FAIL cpe_lane 2 of 4 chains" in result.stdout
    assert "chain 0 gives no repeat of the input, expected 3 flops, inverted" in result.stdout


def test_cut_chain_fails():
    result = run_check("lane_cut.v", "scan_cut")
    assert result.returncode != 0
    assert "CHECK scan_shift FAIL cpe_lane 3 of 4 chains" in result.stdout
    assert "chain 2 gives no repeat of the input" in result.stdout


def test_report_of_other_length_fails():
    command = ["make", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk",
               "-s", "check-scan_shift-case", f"CASE_NETLIST={CASES / 'lane_good.v'}",
               f"CASE_CHAINS={CASES / 'lane_good.v'}", "CASE_WORK=build/checks/tests/scan_log"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert result.returncode != 0
    assert "CHECK scan_shift FAIL not run" in result.stdout
