# ---------------------------------------------------------------------------
# test_placement.py
# The placement check fails the CI placement made bad
# ---------------------------------------------------------------------------
# Each case edits the partition that tests/run_ci_place.sh placed, so that
# step must run first.
import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "placement")
PLACED = os.environ.get("CI_PLACED_ODB", os.path.join(
    ROOT, "build", "ci", "place", "results", "asap7", "imc_lane", "base", "3_place.odb"))


def run_check(tmp_path, odb, sdc=None, modes="func", unconstrained=None):
    environment = dict(os.environ, PLACEMENT_MODES=modes, PLACEMENT_OUT=str(tmp_path / "check"))
    if unconstrained:
        environment["PLACEMENT_UNCONSTRAINED"] = unconstrained
    command = ["bash", os.path.join(ROOT, "checks", "run_placement.sh"), "imc_lane", odb]
    if sdc:
        command.append(sdc)
    result = subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    lines = result.stdout.strip().splitlines()
    failures = [re.split(r"\s{2,}", line)[0] for line in lines if line.endswith("  FAIL")]
    return result.returncode, lines, failures


@pytest.fixture
def placed():
    assert os.path.isfile(PLACED), f"no placed database {PLACED}: run tests/run_ci_place.sh first"
    return PLACED


def edited(tmp_path, placed, script):
    output = str(tmp_path / "edited.odb")
    environment = dict(os.environ, CASE_IN=placed, CASE_OUT=output)
    subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(CASES, script)],
                   cwd=ROOT, env=environment, check=True, capture_output=True, timeout=300)
    return output


def patched(tmp_path, patch):
    output = str(tmp_path / "imc_lane.sdc")
    subprocess.run(["patch", "-s", "-o", output, os.path.join(ROOT, "constraints", "imc_lane.sdc"),
                    os.path.join(CASES, patch)], check=True, timeout=60)
    return output


def test_placed_database_passes(tmp_path, placed):
    status, lines, failures = run_check(tmp_path, placed, modes="func shift")
    assert failures == []
    assert lines[-1] == "PLACEMENT PASS"
    assert status == 0


@pytest.mark.parametrize("patch, modes, item", [
    ("unconstrained.patch", "func", "unconstrained endpoints"),
    ("unmatched.patch", "func", "queries matching nothing"),
    ("unmatched.patch", "shift", "queries matching nothing"),
])
def test_bad_constraints_fail(tmp_path, placed, patch, modes, item):
    status, lines, failures = run_check(tmp_path, placed, sdc=patched(tmp_path, patch), modes=modes)
    assert item in failures
    assert lines[-1] == "PLACEMENT FAIL"
    assert status != 0


def test_stale_list_row_fails(tmp_path, placed):
    listed = tmp_path / "unconstrained.txt"
    with open(os.path.join(ROOT, "checks", "unconstrained_endpoints.txt")) as committed, \
            open(os.path.join(CASES, "unconstrained_stale.txt")) as extra:
        listed.write_text(committed.read() + extra.read())
    status, lines, failures = run_check(tmp_path, placed, unconstrained=str(listed))
    assert failures == ["listed: rx_valid to D"]
    assert lines[-1] == "PLACEMENT FAIL"
    assert status != 0


@pytest.mark.parametrize("script, item", [
    ("cell_overlap.tcl", "check_placement"),
    ("macro_loose.tcl", "macros fixed, in the core"),
    ("supply_on_signal.tcl", "supply pins"),
    ("supply_no_rules.tcl", "supply pins"),
    ("grid_cut.tcl", "supply nets with a grid"),
])
def test_bad_database_fails(tmp_path, placed, script, item):
    status, lines, failures = run_check(tmp_path, edited(tmp_path, placed, script))
    assert item in failures
    assert lines[-1] == "PLACEMENT FAIL"
    assert status != 0


def test_missing_database_fails(tmp_path):
    status, lines, failures = run_check(tmp_path, str(tmp_path / "no_such.odb"))
    assert lines[-1] == "PLACEMENT FAIL"
    assert status != 0
