# =============================================================================
# test_check_ir_sum.py  -  summed static drop on good and bad reports
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT   = Path(__file__).resolve().parents[2]
CASES  = ROOT / "tests" / "cases" / "ir_sum"
SCRIPT = ROOT / "scripts" / "check_ir_sum.py"


def run(cluster, tile="tile.json"):
    result = subprocess.run([sys.executable, SCRIPT, CASES / tile, CASES / cluster],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_reports_pass():
    code, out = run("cluster_good.json")
    assert code == 0, out
    assert out.splitlines()[-1] == "ir sum: PASS"


def test_scaled_sum_over_the_limit_fails():
    # (0.20254 + 2.25) * 1.25 = 3.07 % on VSS
    code, out = run("cluster_over.json")
    assert code == 1
    assert any(line.startswith("VSS") and line.endswith("FAIL") for line in out.splitlines())


def test_missing_rail_is_an_error():
    code, out = run("cluster_no_vss.json")
    assert code == 2
    assert "drop/VSS" in out


def test_unreadable_figure_is_an_error():
    code, out = run("cluster_unreadable.json")
    assert code == 2


def test_drop_at_another_run_is_an_error():
    code, out = run("cluster_idle_run.json")
    assert code == 2


def test_missing_report_is_an_error():
    code, out = run("does_not_exist.json")
    assert code == 2
