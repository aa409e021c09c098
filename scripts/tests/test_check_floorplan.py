# ==============================================================================
# test_check_floorplan.py  -  floorplan check on good and broken layouts
# ==============================================================================

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT    = Path(__file__).resolve().parents[2]
SCRIPT  = ROOT / "scripts" / "check_floorplan.py"
CASES   = ROOT / "tests" / "cases" / "floorplan"
SCRATCH = ROOT / "build" / "checks" / "floorplan"

TILE_SETTINGS    = [CASES / "tile_layers.mk", CASES / "tile_grid.tcl"]
CLUSTER_SETTINGS = [CASES / "cluster_layers.mk", CASES / "cluster_grid.tcl"]


@pytest.fixture(scope="module")
def cases():
    spec = importlib.util.spec_from_file_location("make_cases", CASES / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.write_cases(SCRATCH)


def check(level, layout, settings, *extra):
    command = [sys.executable, str(SCRIPT), level, str(layout)] + [str(path) for path in settings] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout.splitlines()


def statuses(lines):
    found = {}
    for line in lines[1:-1]:
        status, _, rest = line.partition("  ")
        found[rest.split(":")[0]] = status
    return found


def failed(lines):
    return {label for label, status in statuses(lines).items() if status == "FAIL"}


# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------
def test_tile_good_passes(cases):
    code, lines = check("mxu_tile", cases["tile_good"], TILE_SETTINGS)
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "17 passed, 0 failed"
    assert statuses(lines)["scan chains"] == "PASS"


@pytest.mark.parametrize("case, items", [
    ("tile_buffer_outline",  {"pin side u_buf0", "weight buffers"}),
    ("tile_list_turned",     {"pin side u_list"}),
    ("tile_bank_lifted",     {"accumulator banks"}),
    ("tile_narrow_keepout",  {"keep-out"}),
    ("tile_cell_in_keepout", {"keep-out"}),
    ("tile_port_north",      {"port edge"}),
    ("tile_dense",           {"utilization"}),
    ("tile_tall",            {"outline aspect"}),
    ("tile_broken_chain",    {"scan chains", "scan flops on chains"}),
    ("tile_unstitched",      {"scan chains"}),
])
def test_tile_faults_fail(cases, case, items):
    code, lines = check("mxu_tile", cases[case], TILE_SETTINGS)
    assert code == 1, "\n".join(lines)
    assert failed(lines) == items, "\n".join(lines)
    assert lines[-1].endswith(f"{len(items)} failed")


def test_tile_unstitched_is_skipped_before_stitching(cases):
    code, lines = check("mxu_tile", cases["tile_unstitched"], TILE_SETTINGS, "--before-stitch")
    assert code == 0, "\n".join(lines)
    assert statuses(lines)["scan chains"] == "SKIP"
    assert "chains not stitched" in "\n".join(lines)
    assert lines[-1] == "15 passed, 0 failed, 1 skipped"


def test_tile_stitched_is_judged_before_stitching(cases):
    code, lines = check("mxu_tile", cases["tile_broken_chain"], TILE_SETTINGS, "--before-stitch")
    assert code == 1
    assert "scan chains" in failed(lines)


def test_tile_utilization_band_is_an_option(cases):
    code, lines = check("mxu_tile", cases["tile_dense"], TILE_SETTINGS, "--utilization-max", "72")
    assert code == 0, "\n".join(lines)


@pytest.mark.parametrize("settings, item", [
    ([CASES / "tile_layers_m7.mk", CASES / "tile_grid.tcl"], "signal layers"),
    ([CASES / "tile_unset_layers.tcl", CASES / "tile_grid.tcl"], "signal layers"),
    ([CASES / "tile_layers.mk"], "supply layers"),
    ([CASES / "cluster_layers.mk", CASES / "cluster_grid.tcl"], "supply layers"),
])
def test_tile_layer_settings_fail(cases, settings, item):
    code, lines = check("mxu_tile", cases["tile_good"], settings)
    assert code == 1
    assert item in failed(lines), "\n".join(lines)


# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
def test_cluster_good_passes(cases):
    code, lines = check("mxu_cluster", cases["cluster_good"], CLUSTER_SETTINGS, "--lef", cases["tile_abstract"])
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "18 passed, 0 failed"


@pytest.mark.parametrize("case, items", [
    ("cluster_tile3_r0",     {"tile u_tile3"}),
    ("cluster_wide_channel", {"channels"}),
    ("cluster_notch_cell",   {"router quarter"}),
    ("cluster_result_south", {"result pins"}),
    ("cluster_sunk_pin",     {"activation and weight pins"}),
    ("cluster_rectangle",    {"outline", "channels"}),
    ("cluster_no_apb_chain", {"scan chains", "scan flops on chains"}),
    ("cluster_tile_skipped", {"chain tiles"}),
    ("cluster_unstitched",   {"scan chains"}),
])
def test_cluster_faults_fail(cases, case, items):
    code, lines = check("mxu_cluster", cases[case], CLUSTER_SETTINGS, "--lef", cases["tile_abstract"])
    assert code == 1, "\n".join(lines)
    assert failed(lines) == items, "\n".join(lines)


def test_cluster_unstitched_is_skipped_before_stitching(cases):
    code, lines = check("mxu_cluster", cases["cluster_unstitched"], CLUSTER_SETTINGS,
                        "--lef", cases["tile_abstract"], "--before-stitch")
    assert code == 0, "\n".join(lines)
    assert statuses(lines)["scan chains"] == "SKIP"


def test_cluster_signal_layer_above_m7_fails(cases):
    settings = [CASES / "cluster_layers_m8.mk", CASES / "cluster_grid.tcl"]
    code, lines = check("mxu_cluster", cases["cluster_good"], settings, "--lef", cases["tile_abstract"])
    assert code == 1
    assert failed(lines) == {"signal layers"}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def test_missing_def_is_not_judged(cases):
    code, lines = check("mxu_tile", SCRATCH / "absent.def", TILE_SETTINGS)
    assert code == 2
    assert not any(line.startswith("PASS") for line in lines)


def test_missing_tile_abstract_is_not_judged(cases):
    code, _ = check("mxu_cluster", cases["cluster_good"], CLUSTER_SETTINGS)
    assert code == 2


def test_truncated_def_is_not_judged(cases):
    text = cases["tile_good"].read_text()
    cut = SCRATCH / "tile_truncated.def"
    cut.write_text(text[:len(text) // 2])
    code, lines = check("mxu_tile", cut, TILE_SETTINGS)
    assert code == 2
    assert lines[-1].startswith("ERROR")


def test_miscounted_section_is_not_judged(cases):
    text = cases["tile_good"].read_text()
    miscounted = SCRATCH / "tile_miscounted.def"
    miscounted.write_text(text.replace("\nPINS 22 ;", "\nPINS 23 ;"))
    code, lines = check("mxu_tile", miscounted, TILE_SETTINGS)
    assert code == 2
    assert "PINS announces 23" in lines[-1]
