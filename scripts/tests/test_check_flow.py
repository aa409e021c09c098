# =============================================================================
# test_check_flow.py  -  the flow summary check on good and bad inputs
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
SCRIPT = ROOT / "scripts" / "check_flow.py"


def run(case, pending="none"):
    pending_path = CASES / "pending" if pending == "listed" else CASES / "absent_pending"
    result = subprocess.run([sys.executable, SCRIPT, "demo", CASES / case, "--pending", pending_path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_summary_passes():
    code, out = run("good.txt")
    assert code == 0
    assert "FAIL" not in out


def test_negative_slack_fails_without_pending_row():
    code, out = run("negative_slack.txt")
    assert code == 1
    assert "FAIL  setup WNS" in out


def test_slack_rounded_to_negative_zero_fails():
    code, out = run("negative_zero_slack.txt")
    assert code == 1
    assert "FAIL  setup WNS" in out


def test_negative_slack_open_with_pending_row():
    code, out = run("negative_slack.txt", pending="listed")
    assert code == 0
    assert "OPEN  setup WNS" in out


def test_unreadable_line_is_an_error():
    code, out = run("unreadable.txt")
    assert code == 2


def test_missing_slack_is_an_error():
    code, out = run("no_slack.txt")
    assert code == 2


def test_missing_summary_is_an_error():
    code, out = run("does_not_exist.txt")
    assert code == 2


def test_slvt_share_over_the_bound_fails():
    code, out = run("slvt_over.txt")
    assert code == 1
    assert "FAIL  SLVT share" in out
