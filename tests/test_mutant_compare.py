import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WORK = os.environ.get("MUTANT_COMPARE_WORK", "build/mutants/tests")


def tools():
    command = ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "scripts/checks.mk",
               "--eval", 'mutant-tools: ; @echo "$(VERILATE)|$(SEQ_MODELS)"', "mutant-tools"]
    verilate, library = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                       check=True).stdout.strip().split("|")
    return verilate, library


def run_check(work, *extra, verilate=None):
    simulator, library = tools()
    command = [sys.executable, "scripts/mutant_compare.py", "--verilate", verilate or simulator,
               "--library", library, "--work", f"{WORK}/{work}", *extra]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def mutant_file(tmp_path, old, new, probe):
    text = (ROOT / "tests/mutants/mutants.toml").read_text()
    text += f"""
[trial]
level = "cpe_top"
lane = 0
change = "trial"
probe = "{probe}"
probe_note = "root cycles"

[[trial.edit]]
file = "rtl/cpe_delay_line.sv"
old = '''{old}'''
new = '''{new}'''
"""
    path = tmp_path / "mutants.toml"
    path.write_text(text)
    return str(path)


def recorded_file(tmp_path, old, new):
    text = (ROOT / "tests/mutants/mutants.toml").read_text()
    assert old in text
    path = tmp_path / "mutants.toml"
    path.write_text(text.replace(old, new, 1))
    return str(path)


def test_survivors_equal_on_acquire():
    result = run_check("survivors", "--run", "acquire", "--random", "1", "--cycles", "2000",
                       "--mode", "functional")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ARCTAN x=0 EQUAL angles=8192" in result.stdout
    for name in ("cpe_top_10", "cpe_top_13", "cpe_top_25", "cpe_lane_26"):
        line = rf"^MUTANT {name} EQUAL cycles=\d+ stimuli=2$"
        assert re.search(line, result.stdout, re.M), result.stdout
    assert "CHECK mutant_compare PASS 4 of 4 mutants equal over 2 stimuli" in result.stdout


def test_visible_mutant_differs():
    result = run_check("visible_runs", "--mutant", "visible", "--run", "workload", "--random", "0")
    assert result.returncode == 1, result.stdout + result.stderr
    line = r"^MUTANT visible DIFFERS at cycle \d+ port \S+$"
    assert re.search(line, result.stdout, re.M), result.stdout
    assert "CHECK mutant_compare FAIL 0 of 1 mutants equal" in result.stdout


def test_visible_mutant_differs_on_random_stimuli():
    for seed in (1, 2, 3):
        result = run_check(f"visible_random_{seed}", "--mutant", "visible", "--run", "none",
                           "--random", "1", "--seed", str(seed), "--start", "zeros")
        assert result.returncode == 1, result.stdout + result.stderr
        assert "MUTANT visible DIFFERS at cycle" in result.stdout


# TEST MODE
def test_test_mode_as_recorded():
    result = run_check("test_mode", "--mutant", "cpe_top_10", "--mutant", "cpe_top_25", "--run",
                       "seeding", "--run", "acquire", "--random", "0", "--mode", "test", "--start",
                       "zeros")
    assert result.returncode == 0, result.stdout + result.stderr
    line = "MUTANT cpe_top_10 in test mode DIFFERS at cycle 350 port fec_symbols[511:384]"
    assert line in result.stdout, result.stdout
    assert re.search(r"^MUTANT cpe_top_25 in test mode EQUAL cycles=\d+ stimuli=2$", result.stdout, re.M)
    assert "CHECK mutant_compare PASS 2 of 2 as recorded in test mode over 2 stimuli" in result.stdout


def test_test_mode_outcome_not_recorded_fails(tmp_path):
    mutants = recorded_file(tmp_path, 'test_mode = "differs"\n', 'test_mode = "equal"\n')
    result = run_check("test_mode_unrecorded", "--mutants", mutants, "--mutant", "cpe_top_10", "--run",
                       "seeding", "--random", "0", "--start", "zeros")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MUTANT cpe_top_10 EQUAL cycles=" in result.stdout
    assert "mutant_compare: cpe_top_10 differs in test mode, equal is recorded" in result.stdout
    line = "CHECK mutant_compare FAIL 1 of 1 mutants equal and 0 of 1 as recorded in test mode"
    assert line in result.stdout


def test_visible_mutant_differs_in_test_mode():
    result = run_check("visible_test_mode", "--mutant", "visible", "--run", "workload", "--random", "0",
                       "--mode", "test", "--start", "zeros")
    assert result.returncode == 1, result.stdout + result.stderr
    assert re.search(r"^MUTANT visible in test mode DIFFERS at cycle \d+ port \S+$", result.stdout, re.M)
    assert "CHECK mutant_compare FAIL 0 of 1 as recorded in test mode" in result.stdout


def test_test_mode_not_reaching_the_copies_fails(tmp_path):
    # The harness reads another plusarg, so both copies stay in functional mode.
    text = (ROOT / "tests/mutants/cpe_top_compare.sv").read_text()
    assert '"test_mode=%d"' in text
    wrapper = tmp_path / "cpe_top_compare.sv"
    wrapper.write_text(text.replace('"test_mode=%d"', '"test_mode_other=%d"'))
    result = run_check("test_mode_lost", "--wrapper", str(wrapper), "--mutant", "cpe_top_13", "--run",
                       "reset_root", "--random", "0", "--mode", "test", "--start", "zeros")
    assert result.returncode == 1
    assert "MUTANT cpe_top_13 NOT RUN" in result.stdout
    assert "ran with test_mode [0], not 1" in result.stderr
    assert "CHECK mutant_compare FAIL not run" in result.stdout


def test_unknown_test_mode_outcome_fails(tmp_path):
    mutants = recorded_file(tmp_path, 'test_mode = "differs"\n', 'test_mode = "killed"\n')
    result = run_check("test_mode_unknown", "--mutants", mutants, "--mutant", "cpe_top_10", "--run",
                       "reset_root", "--random", "0")
    assert result.returncode == 1
    assert "has test_mode 'killed', not equal or differs" in result.stderr
    assert "CHECK mutant_compare FAIL not run" in result.stdout


def test_arctangent_off_the_axis_differs():
    result = run_check("arctan_x1", "--arctan-x", "1")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "ARCTAN x=1 DIFFERS angles=26 of 8192" in result.stdout


def test_arctangent_on_the_axis_equal():
    result = run_check("arctan_x0", "--arctan-x", "0")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "ARCTAN x=0 EQUAL angles=8192" in result.stdout


def test_edit_missing_from_rtl_fails(tmp_path):
    mutants = mutant_file(tmp_path, "valid_delay <= 1'b1;", "valid_delay <= '1;", "1'b1")
    result = run_check("edit_missing", "--mutants", mutants, "--mutant", "trial", "--run", "reset_root",
                       "--random", "0")
    assert result.returncode == 1
    assert "MUTANT trial NOT RUN" in result.stdout
    assert "found 0 times, not once" in result.stderr


def test_edit_found_twice_fails(tmp_path):
    mutants = mutant_file(tmp_path, "      pilot_delay <= ", "      pilot_delay <= ", "1'b1")
    result = run_check("edit_twice", "--mutants", mutants, "--mutant", "trial", "--run", "reset_root",
                       "--random", "0")
    assert result.returncode == 1
    assert "MUTANT trial NOT RUN" in result.stdout
    assert "found 2 times, not once" in result.stderr


def test_mutation_that_never_acts_fails(tmp_path):
    # The edit changes nothing, so the copies agree but show nothing about a mutant.
    mutants = mutant_file(tmp_path, "valid_delay <= '0;", "valid_delay <= '0;", "1'b0")
    result = run_check("never_acts", "--mutants", mutants, "--mutant", "trial", "--run", "reset_root",
                       "--random", "0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MUTANT trial NEVER ACTED cycles=2600 stimuli=1" in result.stdout


def test_missing_simulator_fails():
    result = run_check("no_simulator", "--mutant", "cpe_top_13", "--run", "reset_root", "--random", "0",
                       verilate="no_such_simulator")
    assert result.returncode == 1
    assert "MUTANT cpe_top_13 NOT RUN" in result.stdout
    assert "CHECK mutant_compare FAIL not run" in result.stdout
