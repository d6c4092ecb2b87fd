import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks" / "slvt"


def run_check(*files, limit=None):
    command = [sys.executable, str(ROOT / "scripts" / "slvt_share.py"),
               *(str(CASES / name) for name in files)]
    if limit is not None:
        command += ["--limit", str(limit)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_block_over_the_share_fails():
    result = run_check("block_fast.def")
    assert result.returncode == 1
    assert "CHECK slvt_share FAIL block 30.0% (limit 28%)" in result.stdout
    assert "2 taps and fillers left out" in result.stdout


def test_blocks_count_at_every_instance():
    result = run_check("top_with_blocks.def", "block_fast.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "26 standard cells (LVT 4, RVT 16, SLVT 6), 1 macros" in result.stdout
    assert "CHECK slvt_share PASS top 23.1% (limit 28%)" in result.stdout


def test_netlist_over_the_share_fails():
    result = run_check("block_fast.v", limit=50)
    assert result.returncode == 1
    assert "CHECK slvt_share FAIL block 66.7% (limit 50%)" in result.stdout


def test_short_components_section_fails():
    result = run_check("block_short.def")
    assert result.returncode == 1
    assert "CHECK slvt_share FAIL not run" in result.stdout
    assert "12 components read, 13 declared" in result.stderr
