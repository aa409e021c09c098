# =============================================================================
# test_check.py  -  result comparison and the command line
# =============================================================================

import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import mxu_model as mxu

MODEL = Path(__file__).resolve().parents[1] / "mxu_model.py"


def case_file(tmp_path):
    weights = [[0] * mxu.COLS for _ in range(mxu.LANES)]
    weights[0][0] = 100
    case = {"ops": [
        ["block", "all", 0, weights, []],
        ["write", "0x00c", 1],
        ["write", "0x004", "0x101"],
        ["vectors", [[8] + [0] * 31, [0] * 32]],
        ["read", "0x040"],
    ]}
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    return path


def model_results(tmp_path):
    results, lines = mxu.run_case(json.loads(case_file(tmp_path).read_text()))
    return results, lines


def test_case_runs(tmp_path):
    results, lines = model_results(tmp_path)
    assert len(results) == 12
    assert results[0].columns()[0] == 149
    assert "read 0x040 0x00000002 0" in lines
    assert "counter CNT_RESULTS 12" in lines


def test_compare_catches_a_wrong_value(tmp_path):
    results, _ = model_results(tmp_path)
    assert mxu.compare(results, list(results)) == []

    wrong = list(results)
    wrong[0] = mxu.ResultBeat(data=results[0].data ^ 1, last=False)
    assert mxu.compare(results, wrong) == ["beat 0 column 0: 00000094, expected 00000095"]

    wrong = list(results)
    wrong[7] = mxu.ResultBeat(data=results[7].data | 1 << 255, last=False)
    assert mxu.compare(results, wrong) == ["beat 7 column 7: 80000000, expected 00000000"]

    wrong = list(results[:-1]) + [mxu.ResultBeat(data=results[-1].data, last=False)]
    assert mxu.compare(results, wrong) == ["beat 11: res_last 0, expected 1"]

    assert mxu.compare(results, results[:-1]) == ["expected 12 result beats, observed 11"]


def test_command_line_check_fails_on_bad_results(tmp_path):
    case = case_file(tmp_path)
    results, _ = model_results(tmp_path)
    good = tmp_path / "good.txt"
    good.write_text("".join(beat.line() + "\n" for beat in results))
    bad = tmp_path / "bad.txt"
    bad.write_text(good.read_text().replace("95", "96", 1))
    broken = tmp_path / "broken.txt"
    broken.write_text(good.read_text() + "x 1234\n")

    def run(expect):
        return subprocess.run([sys.executable, str(MODEL), "run", str(case), "--expect", str(expect)],
                              capture_output=True, text=True)

    passed = run(good)
    assert passed.returncode == 0
    assert passed.stdout.splitlines()[-1] == "CHECK PASS 12 beats"

    failed = run(bad)
    assert failed.returncode == 1
    assert "mismatch beat 0 column 0: 00000096, expected 00000095" in failed.stdout
    assert failed.stdout.splitlines()[-1] == "CHECK FAIL"

    unreadable = run(broken)
    assert unreadable.returncode == 2
    assert "cannot read" in unreadable.stdout

    missing = run(tmp_path / "absent.txt")
    assert missing.returncode == 2
