# =============================================================================
# test_power_activity.py  -  activity runs with a stand-in simulator
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
CASES  = ROOT / "tests" / "cases" / "power_activity"
SCRIPT = ROOT / "scripts" / "power_activity.py"
OPTIONS = "--activity {saif} --activity-scope {scope} --activity-from {from_ps}"


def run(tmp_path, log, short_ps=0):
    simulate = f"{sys.executable} {CASES / 'fake_sim.py'} {CASES / log} {short_ps}"
    result = subprocess.run([sys.executable, SCRIPT, "--test", "workload", "--simulate", simulate,
                             "--activity", OPTIONS, "--scope", "power_window_tb.bench.dut",
                             "--netlist", CASES / "mini.v", "--work", tmp_path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_window_and_pin_activity_are_written(tmp_path):
    code, out = run(tmp_path, "pass.log")
    assert code == 0, out
    window = (tmp_path / "workload.window").read_text()
    assert "window_start_ns        3279.306" in window
    assert "pins                   2 of 2" in window
    pins = (tmp_path / "workload.pins.saif").read_text()
    assert "(INSTANCE u_inverter" in pins and "(Y (T0" in pins


def test_run_without_window_is_an_error(tmp_path):
    code, out = run(tmp_path, "no_window.log")
    assert code == 2
    assert "window_start_ns" in out


def test_failing_run_fails(tmp_path):
    code, out = run(tmp_path, "fail.log")
    assert code == 1
    assert not (tmp_path / "workload.window").exists()


def test_activity_short_of_the_window_is_an_error(tmp_path):
    code, out = run(tmp_path, "pass.log", short_ps=667)
    assert code == 2
    assert "activity covers" in out
