import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HALO = "FAIL halo: 57 cells within 2.0 um of a macro, such as _18081_ at u_delay_line.u_sram_x.u_macro"


def judge(tmp_path, lines, *listed):
    output = tmp_path / "check.txt"
    output.write_text("\n".join(lines) + "\n")
    command = [sys.executable, str(ROOT / "scripts" / "listed_misses.py"), str(output)]
    for item in listed:
        command += ["--listed", item]
    return subprocess.run(command, capture_output=True, text=True)


def test_listed_miss_is_open(tmp_path):
    result = judge(tmp_path, [HALO, "check_floorplan: 41 passed, 1 failed"], "halo")
    assert result.returncode == 0, result.stdout
    assert "OPEN halo: 57 cells" in result.stdout
    assert "check_floorplan: 41 passed, 1 open, 0 failed" in result.stdout


def test_miss_that_is_not_listed_fails(tmp_path):
    result = judge(tmp_path, [HALO, "check_floorplan: 41 passed, 1 failed"])
    assert result.returncode == 1
    assert "FAIL halo fails and is not listed" in result.stdout


def test_listed_item_that_passes_fails(tmp_path):
    result = judge(tmp_path, ["check_floorplan: 42 passed, 0 failed"], "halo")
    assert result.returncode == 1
    assert "FAIL halo is listed but passes: take it off the list" in result.stdout


def test_output_without_closing_line_fails(tmp_path):
    result = judge(tmp_path, [HALO, "Traceback (most recent call last):"], "halo")
    assert result.returncode == 1
    assert "FAIL the check printed no closing line" in result.stdout
