import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = "tests/cases/checks"
MAKEFILES = ["-f", "constraints/grades.mk", "-f", "tools/tools.mk", "-f", "scripts/checks.mk"]

def run_check(grade, work, *extra):
    arguments = " ".join(("--work", f"build/checks/tests/{work}") + extra)
    command = ["make", "--no-print-directory", *MAKEFILES, f"check-crossings_test-{grade}",
               f"ARGS_crossings_test={arguments}"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("grade", ["1125", "1200"])
def test_design_passes(grade):
    result = run_check(grade, f"crossings_test_{grade}")
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert re.search(r"^CHECK crossings_test PASS 0 failures in \d+ checks \(limit 0 failures\)$",
                     result.stdout, re.M), output


def test_old_register_file_fails():
    # Release 1.2's register file and slip detector, with the three sweeps that its faults need.
    result = run_check("1200", "crossings_test_old", "--patch", f"{CASES}/crossings_old_rtl.patch",
                       "--sweeps", "slip_root_reset,slip_fabric_cut,status_root_reset")
    output = result.stdout
    assert result.returncode != 0
    assert re.search(r"^CHECK crossings_test FAIL \d+ failures in \d+ checks, failing sweeps "
                     r"slip_root_reset slip_fabric_cut status_root_reset \(limit 0 failures\)$",
                     output, re.M), output

    # A read that a root reset met completed OKAY with 0.
    assert re.search(r"FAIL slip_root_reset .*root reset [0-9.]+ ns after the address phase: OKAY "
                     r"with 0 after", output), output

    # A read behind a cut SLIP_COUNT returned a count that is not its lane's.
    wrong = re.findall(r"FAIL slip_fabric_cut .*: read \d after the SLIP_COUNT of lane \d cut .*: "
                       r"SLIP_COUNT of lane \d gave response 0 and (\d+), lane count (\d+)$",
                       output, re.M)
    assert any(data != count for data, count in wrong), output

    # STATUS read ROOT_IN_RESET without COMMIT_BUSY.
    assert re.search(r"FAIL status_root_reset .*: STATUS 0x2 around a root reset of \d+ edges: "
                     r"ROOT_IN_RESET without COMMIT_BUSY", output), output


def test_unrepaired_both_reset_fails():
    # The register file before its repair for a reset of both sides that meets a commit's send.
    result = run_check("1200", "crossings_test_both_reset", "--patch",
                       f"{CASES}/crossings_both_reset_rtl.patch", "--sweeps", "commit_both_reset")
    output = result.stdout
    assert result.returncode != 0
    assert re.search(r"^CHECK crossings_test FAIL \d+ failures in \d+ checks, failing sweeps "
                     r"commit_both_reset \(limit 0 failures\)$", output, re.M), output

    # The new map's lanes ran with STAMP at 0 after the resets.
    assert re.search(r"FAIL commit_both_reset .*: after a root reset [0-9.]+ ns after the commit's "
                     r"address phase: STAMP 0x0 with lanes 0xbf delivering words from root edge \d+$",
                     output, re.M), output


@pytest.mark.parametrize("grade", ["1125", "1200"])
def test_commit_kept_through_fabric_reset_fails(grade):
    # The register file with write_ctrl_q kept through a fabric reset, so a cut CTRL write commits
    # the reset shadow registers while HWDATA[0] still reads 1.
    result = run_check(grade, f"crossings_test_fabric_cut_{grade}", "--patch",
                       f"{CASES}/write_ctrl_reset_rtl.patch", "--sweeps", "commit_fabric_cut")
    output = result.stdout
    assert result.returncode != 0
    assert re.search(r"^CHECK crossings_test FAIL \d+ failures in \d+ checks, failing sweeps "
                     r"commit_fabric_cut \(limit 0 failures\)$", output, re.M), output

    # COMMIT_BUSY read 1 at the first edge after the cut.
    assert re.search(r"FAIL commit_fabric_cut .*: first STATUS read after a CTRL write of 1 at "
                     r"[0-9.]+ of the quarter period, cut by a fabric reset of \d edges? from the "
                     r"end of its data phase: 0x1, COMMIT_BUSY 1, expected 0$",
                     output, re.M), output


def test_missing_bench_fails():
    result = run_check("1200", "crossings_test_missing", "--bench", "tests/no_such_tb.sv")
    assert result.returncode != 0
    assert "CHECK crossings_test FAIL not run (limit 0 failures)" in result.stdout


def test_unknown_sweep_fails():
    result = run_check("1200", "crossings_test_unknown", "--sweeps", "slip_root_reset,no_such")
    assert result.returncode != 0
    assert "CHECK crossings_test FAIL not run (limit 0 failures)" in result.stdout
