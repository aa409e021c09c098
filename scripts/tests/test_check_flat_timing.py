# =============================================================================
# test_check_flat_timing.py  -  flat timing check on good and bad summaries
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
CASES  = ROOT / "tests" / "cases" / "flat_timing"
SCRIPT = ROOT / "scripts" / "check_flat_timing.py"


def run(*cases):
    result = subprocess.run([sys.executable, SCRIPT, *[CASES / case for case in cases], "--modes", "func", "shift"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_summaries_pass():
    code, out = run("func_good.txt", "shift_good.txt")
    assert code == 0, out
    assert out.splitlines()[-1] == "flat timing: PASS"


def test_negative_setup_fails():
    code, out = run("func_setup_negative.txt", "shift_good.txt")
    assert code == 1
    assert "func    setup  SS" in out and "FAIL" in out
    assert "u_gather.g_stage[5].u_cg_stage.u_icg/ENA" in out


def test_setup_rounded_to_negative_zero_fails():
    code, out = run("func_setup_negative_zero.txt", "shift_good.txt")
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL"


def test_negative_hold_fails():
    code, out = run("func_good.txt", "shift_hold_negative.txt")
    assert code == 1
    assert out.splitlines()[-1] == "flat timing: FAIL"


def test_trial_is_labelled():
    code, out = run("func_trial.txt", "shift_good.txt")
    assert code == 0
    assert "TRIAL, not the routed cluster" in out
    assert out.splitlines()[-1] == "flat timing: TRIAL PASS"


def test_missing_mode_is_an_error():
    code, out = run("func_good.txt")
    assert code == 2
    assert "no summary of mode shift" in out


def test_missing_hold_is_an_error():
    code, out = run("func_no_hold.txt", "shift_good.txt")
    assert code == 2


def test_unreadable_line_is_an_error():
    code, out = run("func_unreadable.txt", "shift_good.txt")
    assert code == 2
    assert "can't read" in out


def test_missing_summary_is_an_error():
    code, out = run("func_good.txt", "does_not_exist.txt")
    assert code == 2
