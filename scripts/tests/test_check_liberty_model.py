# =============================================================================
# test_check_liberty_model.py  -  cluster view check on good and bad inputs
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
CASES  = ROOT / "tests" / "cases" / "liberty_model"
SCRIPT = ROOT / "scripts" / "check_liberty_model.py"
GOOD   = {"SS": ("model_SS.lib", "flat_SS.txt"), "FF": ("model_FF.lib", "flat_FF.txt")}


def compare(cases=GOOD, corners=("SS", "FF"), derates=True):
    command = [sys.executable, SCRIPT, "compare", "--corners", *corners]
    if derates:
        command += ["--late-derate", "1.05", "--early-derate", "0.95"]
    for corner, (model, flat) in cases.items():
        command += ["--model", f"{corner}={CASES / model}", "--flat", f"{corner}={CASES / flat}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_views_pass():
    code, out = compare()
    assert code == 0, out
    assert out.splitlines()[-1] == "liberty model: PASS"
    assert "res    late_output   clk      SS         882.0     883.4     -1.4  PASS" in out


def test_tables_are_read_at_the_measured_load():
    code, out = compare()
    assert "res    early_output  clk      FF         685.9     688.0     -2.1  PASS" in out


def test_arc_changed_by_20_ps_fails():
    code, out = compare({**GOOD, "SS": ("model_SS_damaged.lib", "flat_SS.txt")})
    assert code == 1, out
    assert "act    setup         clk      SS         -90.0    -111.2     21.2  FAIL" in out
    assert "act    setup         clk      FF        -110.0    -111.2      1.2  PASS" in out
    assert out.splitlines()[-1] == "liberty model: FAIL (1 of 12 rows)"


def test_view_without_derates_fails():
    code, out = compare(derates=False)
    assert code == 1
    assert "res    late_output   clk      SS         840.0     883.4    -43.4  FAIL" in out


def test_group_on_one_side_only_fails():
    code, out = compare({**GOOD, "SS": ("model_SS.lib", "flat_SS_extra_group.txt")})
    assert code == 1
    assert "flat timing only: wgt_ready 845.2 ps" in out


def test_missing_corner_is_an_error():
    code, out = compare({"SS": GOOD["SS"]})
    assert code == 2
    assert "no view or no flat figures of corner FF" in out


def test_unreadable_liberty_line_is_an_error():
    code, out = compare({**GOOD, "SS": ("model_SS_unreadable.lib", "flat_SS.txt")})
    assert code == 2
    assert "model_SS_unreadable.lib:25: can't read" in out


def test_unreadable_figure_line_is_an_error():
    code, out = compare({**GOOD, "FF": ("model_FF.lib", "flat_SS_unreadable.txt")})
    assert code == 2
    assert "can't read 'setup act_data[1] clk'" in out


def test_figures_of_another_corner_are_an_error():
    code, out = compare({**GOOD, "FF": ("model_FF.lib", "flat_SS.txt")})
    assert code == 2
    assert "figures of corner SS, not FF" in out


def test_missing_view_is_an_error():
    code, out = compare({**GOOD, "SS": ("does_not_exist.lib", "flat_SS.txt")})
    assert code == 2


def test_failing_timer_is_an_error(tmp_path):
    out = tmp_path / "flat.txt"
    environment = dict(os.environ, FLAT_CORNERS="SS")
    result = subprocess.run([sys.executable, SCRIPT, "measure", "--corner", "SS", "--sdc", "none.sdc",
                             "--load", "none.tcl", "--out", str(out), "--timer", "false"],
                            capture_output=True, text=True, env=environment)
    assert result.returncode == 2
    assert "can't run" in result.stdout
    assert not out.exists()
