import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import Check, check_lockups, clock_tracer  # noqa: E402


def run_check(def_name, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(ROOT / "flow" / "settings" / "cpe_lane.tcl"),
               "--lef", str(CASES / "tiny.lef"), *extra, str(CASES / def_name)]
    return subprocess.run(command, capture_output=True, text=True)


def test_lane_layout_meets_targets():
    result = run_check("lane_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 failed" in result.stdout
    assert ("scan chains change clock 5 times through 5 lockup latches, chain ends included"
            in result.stdout)


def test_pin_on_wrong_side_fails():
    result = run_check("lane_bad_pin.def")
    assert result.returncode == 1
    assert "FAIL pins: 1 on the wrong side: rx_valid on east, target west" in result.stdout


def test_missing_lef_view_fails():
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--settings", str(ROOT / "flow" / "settings" / "cpe_lane.tcl"),
               str(CASES / "lane_good.def")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "lef: no view of" in result.stdout


# LOCKUP LATCHES
def test_change_of_clock_without_latch_fails():
    result = run_check("lane_no_lockup.def")
    assert result.returncode == 1
    assert ("FAIL scan: chain 0 passes from flop_0_0 (clk_root) to flop_0_1 (clk_half) through "
            "0 lockup latches, target 1") in result.stdout
    assert "FAIL scan: 5 clock changes and chain ends against 4 lockup latches" in result.stdout


def test_latch_on_capturing_clock_fails():
    result = run_check("lane_capture_lockup.def")
    assert result.returncode == 1
    assert ("FAIL scan: chain 0 has lockup latch scan_lockup_0 clocked by clk_half, not by "
            "clk_root of its launching flop flop_0_0") in result.stdout


def test_flop_after_block_chain_takes_any_clock():
    chain = [("flop", "top_0"), ("block", "u_lane[0]/scan_in[0]"), ("flop", "top_1"),
             ("latch", "scan_lockup_0"), ("flop", "top_2")]
    clocks = {"top_0": "clk_root", "top_1": "clk_quarter", "scan_lockup_0": "clk_quarter",
              "top_2": "clk_root"}
    check = Check()
    counts = check_lockups(check, [{"elements": chain}], lambda name: (clocks[name], None), False)
    assert counts == (1, 1)
    assert check.failures == []


def test_latch_without_change_of_clock_fails():
    chains = [{"elements": [("flop", "a"), ("latch", "scan_lockup_0"), ("flop", "b")]},
              {"elements": [("flop", "c"), ("latch", "scan_lockup_1")]}]
    check = Check()
    counts = check_lockups(check, chains, lambda name: ("clk_root", None), False)
    assert counts == (0, 2)
    assert check.failures == [
        "scan: chain 0 has lockup latch scan_lockup_0 between two clk_root flops, a and b",
        "scan: chain 1 has lockup latch scan_lockup_1 after its last flop"]


def test_untraced_clock_fails():
    check = Check()
    check_lockups(check, [{"elements": [("flop", "top_0")]}],
                  lambda name: (None, "net n1 has no driver"), False)
    assert check.failures == ["scan: no clock traced to 1 flops and latches, such as top_0, "
                              "since net n1 has no driver"]


def test_clock_traced_through_buffer_and_divider_gate():
    layout = {
        "components": {"flop": {"master": "SDFHx1"}, "buffer": {"master": "BUFx2"},
                       "u_clocks.u_half_gate.u_icg": {"master": "ICGx2"}},
        "pins": {"clk_root": {"direction": "INPUT"}},
        "nets": {"clk_root": [("PIN", "clk_root"), ("u_clocks.u_half_gate.u_icg", "CLK")],
                 "gated": [("u_clocks.u_half_gate.u_icg", "GCLK"), ("buffer", "A")],
                 "buffered": [("buffer", "Y"), ("flop", "CLK")]},
    }
    masters = {"SDFHx1": {"pins": {"CLK", "SI", "SE", "D", "QN", "VDD", "VSS"}, "outputs": {"QN"}},
               "BUFx2": {"pins": {"A", "Y", "VDD", "VSS"}, "outputs": {"Y"}},
               "ICGx2": {"pins": {"CLK", "ENA", "SE", "GCLK", "VDD", "VSS"}, "outputs": {"GCLK"}}}
    assert clock_tracer(layout, masters, {})("flop") == ("clk_root", None)
    divided = clock_tracer(layout, masters, {"u_clocks.u_half_gate.u_icg": "clk_half"})
    assert divided("flop") == ("clk_half", None)
