import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LEF = """
MACRO INVx2_T
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END INVx2_T
MACRO SDFHx1_T
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK DIRECTION INPUT ; END CLK
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_T
MACRO TIELOx1_T
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
  PIN L DIRECTION OUTPUT ; END L
END TIELOx1_T
"""

SETTINGS = """set spare_cells {INVx2_T SDFHx1_T}
set spare_tie_cell TIELOx1_T
set spare_reach 20.0
"""


def layout(spares=True, far_register=False, untied=False):
    """200 placed cells: inverters in a row, a register, and one spare cluster of three."""
    components = [f"- inv_{n} INVx2_T + PLACED ( {1000 + 216 * n} 1000 ) N ;" for n in range(196)]
    register_x = 90000 if far_register else 5000
    components.append(f"- reg_0 SDFHx1_T + PLACED ( {register_x} 2000 ) N ;")
    nets = ["- clock ( reg_0 CLK ) ;"]
    if spares:
        components += ["- spare_0_tie TIELOx1_T + FIXED ( 3000 3000 ) N ;",
                       "- spare_0_1 INVx2_T + FIXED ( 3200 3000 ) N ;",
                       "- spare_0_2 SDFHx1_T + FIXED ( 3500 3000 ) N ;"]
        tied = "( spare_0_2 CLK ) ( spare_0_2 D ) ( spare_0_2 SE )"
        if not untied:
            tied += " ( spare_0_2 SI )"
        nets.append(f"- spare_0_low ( spare_0_tie L ) ( spare_0_1 A ) {tied} ;")
        if untied:
            nets.append("- scan_net ( reg_0 QN ) ( spare_0_2 SI ) ;")
    else:
        components += [f"- extra_{n} INVx2_T + PLACED ( {8000 + 216 * n} 1000 ) N ;"
                       for n in range(3)]
    return "\n".join([
        "VERSION 5.8 ;", "DESIGN block ;", "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 100000 50000 ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        "PINS 0 ;", "END PINS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def run_census(tmp_path, **options):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    (tmp_path / "block.def").write_text(layout(**options))
    command = [sys.executable, str(ROOT / "scripts" / "spare_census.py"),
               "--settings", str(tmp_path / "settings.tcl"), "--lef", str(tmp_path / "cells.lef"),
               str(tmp_path / "block.def")]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_cluster_within_reach_passes(tmp_path):
    result = run_census(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 spares in 1 clusters, 1.50% of 200 placed cells" in result.stdout
    assert "kinds 1 INVx2_T, 1 SDFHx1_T, 1 TIELOx1_T" in result.stdout


def test_layout_without_spares_fails(tmp_path):
    result = run_census(tmp_path, spares=False)
    assert result.returncode == 1
    assert "CHECK spare_census FAIL 0 spares" in result.stdout
    assert "no spare cells" in result.stderr


def test_far_register_fails(tmp_path):
    result = run_census(tmp_path, far_register=True)
    assert result.returncode == 1
    assert "register reg_0 is" in result.stderr


def test_spare_flop_on_a_net_fails(tmp_path):
    result = run_census(tmp_path, untied=True)
    assert result.returncode == 1
    assert "1 spare inputs are not tied by a spare tie cell, such as spare_0_2/SI" in result.stderr


def test_missing_settings_cannot_run(tmp_path):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "settings.tcl").write_text("set spare_reach 20.0\n")
    (tmp_path / "block.def").write_text(layout())
    command = [sys.executable, str(ROOT / "scripts" / "spare_census.py"),
               "--settings", str(tmp_path / "settings.tcl"), "--lef", str(tmp_path / "cells.lef"),
               str(tmp_path / "block.def")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "CHECK spare_census FAIL not run" in result.stdout
