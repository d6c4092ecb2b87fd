import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def stamp(tmp_path, *inputs):
    command = [sys.executable, str(ROOT / "scripts" / "stamp.py"), str(tmp_path / "a.stamp"),
               *map(str, inputs)]
    return subprocess.run(command, capture_output=True, text=True)


def test_stamp_follows_content_not_dates(tmp_path):
    source = tmp_path / "stage.tcl"
    source.write_text("global_placement\n")
    assert stamp(tmp_path, source).returncode == 0
    os.utime(tmp_path / "a.stamp", (1, 1))

    os.utime(source)
    assert stamp(tmp_path, source).stdout == ""
    assert (tmp_path / "a.stamp").stat().st_mtime == 1

    source.write_text("global_placement -timing_driven\n")
    result = stamp(tmp_path, source)
    assert "changed" in result.stdout
    assert (tmp_path / "a.stamp").stat().st_mtime > 1


def test_missing_input_fails(tmp_path):
    result = stamp(tmp_path, tmp_path / "missing.tcl")
    assert result.returncode != 0
    assert "no input" in result.stderr
