# =============================================================================
# test_check_power_ratio.py  -  power ratio check on good and bad reports
# =============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT   = Path(__file__).resolve().parents[2]
CASES  = ROOT / "tests" / "cases" / "power_ratio"
SCRIPT = ROOT / "scripts" / "check_power_ratio.py"


def run(tmp_path, case=None, *extra):
    """The good reports, with the files of CASE in place of theirs."""
    folder = tmp_path / "reports"
    shutil.copytree(CASES / "good", folder)
    if case:
        for path in (CASES / case).iterdir():
            shutil.copy(path, folder / path.name)
    result = subprocess.run([sys.executable, SCRIPT, folder, *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_reports_pass(tmp_path):
    code, out = run(tmp_path)
    assert code == 0, out
    assert out.splitlines()[-1] == "power ratio: PASS"


@pytest.mark.parametrize("case, run_name", [("idle_over", "idle"), ("masked_over", "masked")])
def test_ratio_over_the_limit_fails(tmp_path, case, run_name):
    code, out = run(tmp_path, case)
    assert code == 1
    assert any(line.startswith(run_name) and line.endswith("FAIL") for line in out.splitlines())


def test_trial_is_labelled(tmp_path):
    code, out = run(tmp_path, None, "--trial", "placed cluster")
    assert code == 0
    assert out.splitlines()[-1] == "power ratio: TRIAL PASS"


@pytest.mark.parametrize("case", ["no_macro_group", "low_annotation", "unreadable_window"])
def test_bad_report_is_an_error(tmp_path, case):
    code, out = run(tmp_path, case)
    assert code == 2
    assert "can't run" in out


def test_missing_run_is_an_error(tmp_path):
    folder = tmp_path / "reports"
    shutil.copytree(CASES / "good", folder)
    (folder / "masked.power.json").unlink()
    result = subprocess.run([sys.executable, SCRIPT, folder], capture_output=True, text=True)
    assert result.returncode == 2
