import re
from pathlib import Path

import cpe_model as model


def test_design_width_matches_package():
    package = (Path(__file__).resolve().parents[1] / "rtl" / "cpe_pkg.sv").read_text()
    found = re.search(r"localparam int ANGLE_BITS\s*=\s*(\d+);", package)
    assert found, "ANGLE_BITS not found in cpe_pkg"
    assert int(found.group(1)) == model.DESIGN_ANGLE_BITS


def test_unit_tests_run_at_six():
    assert model.ANGLE_BITS == 6
