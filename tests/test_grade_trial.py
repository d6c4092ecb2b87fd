import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import grade_trial  # noqa: E402
from checklib import CheckError  # noqa: E402

SETUP = ("PATH side=max slack=-25.9 from=u_lane[0]/u_estimator.four_im[1][0]$_DFF_P_/QN "
         "to=u_lane[0]/u_estimator.word_sum_im[16]$_DFF_P_/D launch=clk_root capture=clk_root "
         "stages=25")
WINDOW_SETUP = ("WINDOW side=max slack=-13.2 from=rx_symbols[81] to=u_lane[0]/word_in[81]$_DFF_P_/D "
                "launch=clk_root capture=clk_root stages=6")
WINDOW_HOLD = ("WINDOW side=min slack=2.3 from=rx_symbols[81] to=u_lane[0]/word_in[81]$_DFF_P_/D "
               "launch=clk_root capture=clk_root stages=6")


def test_lines_and_kinds():
    paths = grade_trial.parse("\n".join(["TIMING side=max worst=-25.9 failing=1", SETUP,
                                         "ENDPOINTS done"]), "ss")
    assert len(paths) == 1 and paths[0]["slack"] == -25.9
    assert grade_trial.kind(paths[0]) == "root logic"
    assert grade_trial.unit(paths[0]["to"]) == "u_estimator"


def test_crossing_and_window():
    crossing = grade_trial.parse(SETUP.replace("capture=clk_root", "capture=clk_half"), "ss")[0]
    assert grade_trial.kind(crossing) == "crossing clk_root to clk_half"
    paths = grade_trial.parse(WINDOW_SETUP, "ss") + grade_trial.parse(WINDOW_HOLD, "ff")
    bits = grade_trial.windows(paths)
    assert bits["rx_symbols[81]"][("setup", "ss")] == -13.2
    assert bits["rx_symbols[81]"][("hold", "ff")] == 2.3


def test_unparsed_line_fails():
    with pytest.raises(CheckError, match="unparsed line"):
        grade_trial.parse(SETUP.replace("stages=25", "stages=many"), "ss")
