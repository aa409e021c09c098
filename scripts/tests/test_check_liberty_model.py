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

sys.path.insert(0, str(SCRIPT.parent))
from check_liberty_model import model_figures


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
    assert out.splitlines()[-1] == "liberty model: PASS (0 of 5 ports failing)"
    assert "res    late_output   clk      SS     res_valid           892.5     893.9     -1.4  PASS        0 of 1" in out
    assert "act    hold          clk      FF     act_data[1]         152.5     151.0      1.5  PASS        0 of 3" in out
    assert len(out.splitlines()) == 15


def test_tables_are_read_at_the_measured_load_and_pin_capacitance():
    code, out = compare()
    assert "res    early_output  clk      FF     res_valid           693.5     695.6     -2.1  PASS" in out


def test_view_without_its_wire_to_the_pin_fails():
    code, out = compare({**GOOD, "SS": ("model_SS_without_pin_capacitance.lib", "flat_SS.txt")})
    assert code == 1, out
    assert "res    late_output   clk      SS     res_valid           850.5     893.9    -43.4  FAIL" in out
    assert "res    early_output  clk      SS     res_valid           663.1     695.6    -32.5  FAIL" in out
    assert "res    late_output   clk      FF     res_valid           892.5     893.9     -1.4  PASS" in out


def test_arc_changed_by_20_ps_fails():
    code, out = compare({**GOOD, "SS": ("model_SS_damaged.lib", "flat_SS.txt")})
    assert code == 1, out
    assert "act    setup         clk      SS     act_data[1]         -90.0    -111.2     21.2  FAIL        1 of 3" in out
    assert "act    setup         clk      FF     act_data[1]        -110.0    -111.2      1.2  PASS        0 of 3" in out
    assert out.splitlines()[-1] == "liberty model: FAIL (1 of 5 ports failing)"


# act_data[0]'s setup is 6.5 ps late in the view, but act_data[1] still sets
# the group's worst setup on both sides, and agrees.
def test_port_that_is_not_its_groups_worst_fails():
    view = model_figures(CASES / "model_SS_damaged_not_worst.lib", 0.0, 5.0)
    setups = {port: value for (check, port, clock), value in view.items() if check == "setup" and port.startswith("act_")}
    assert max(setups, key=setups.get) == "act_data[1]"

    code, out = compare({**GOOD, "SS": ("model_SS_damaged_not_worst.lib", "flat_SS.txt")})
    assert code == 1, out
    assert "act    setup         clk      SS     act_data[0]        -112.0    -118.5      6.5  FAIL        1 of 3" in out
    assert "act    setup         clk      FF     act_data[1]        -110.0    -111.2      1.2  PASS        0 of 3" in out
    assert out.splitlines()[-1] == "liberty model: FAIL (1 of 5 ports failing)"


def test_view_without_derates_fails():
    code, out = compare(derates=False)
    assert code == 1
    assert "res    late_output   clk      SS     res_valid           850.0     893.9    -43.9  FAIL" in out


def test_port_missing_from_flat_timing_fails():
    code, out = compare({**GOOD, "SS": ("model_SS.lib", "flat_SS_missing_port.txt")})
    assert code == 1, out
    assert "act    hold          clk      SS     act_data[1]         152.5         -        -  FAIL        1 of 3  view only" in out
    assert out.splitlines()[-1] == "liberty model: FAIL (1 of 5 ports failing)"


def test_group_on_one_side_only_fails():
    code, out = compare({**GOOD, "SS": ("model_SS.lib", "flat_SS_extra_group.txt")})
    assert code == 1
    assert "wgt    late_output   clk      SS     wgt_ready               -     845.2        -  FAIL        1 of 1  flat timing only" in out
    assert out.splitlines()[-1] == "liberty model: FAIL (1 of 6 ports failing)"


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


def test_figure_given_twice_is_an_error():
    code, out = compare({**GOOD, "SS": ("model_SS.lib", "flat_SS_twice.txt")})
    assert code == 2
    assert "flat_SS_twice.txt:8: a second hold figure of act_data[1] on clk" in out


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
