# ---------------------------------------------------------------------------
# test_floorplan.py
# The floorplan check passes good designs and fails bad ones
# ---------------------------------------------------------------------------
import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan_designs")


def run_check(level, design, placed=False):
    command = ["openroad", "-python", "-exit", os.path.join(ROOT, "checks", "floorplan.py"),
               "--level", level, "--def", os.path.join(CASES, design)]
    if placed:
        command.append("--placed")
    if level == "imc_top":
        command += ["--lef", os.path.join(CASES, "imc_lane.lef"), "--config", os.path.join(CASES, "top.mk")]
    else:
        command += ["--config", os.path.join(CASES, "lane.mk")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    failures = [line.split("  ")[0] for line in lines if line.endswith("  FAIL")]
    return result.returncode, lines, failures


# The good designs carry no signal wires, so they are checked as placed
@pytest.mark.parametrize("level, design, not_run", [
    ("imc_lane", "lane_good.def", "signal wire layers"),
    ("imc_top", "top_good.def", "signal wire layers, wires over partitions"),
])
def test_good_design_passes(level, design, not_run):
    status, lines, failures = run_check(level, design, placed=True)
    assert failures == []
    assert lines[-2] == f"not run at placement: {not_run}"
    assert lines[-1] == "FLOORPLAN PASS"
    assert status == 0


@pytest.mark.parametrize("level, design", [("imc_lane", "lane_good.def"), ("imc_top", "top_good.def")])
def test_unrouted_design_fails_as_routed(level, design):
    status, lines, failures = run_check(level, design)
    assert "signal wire layers" in failures
    assert lines[-1] == "FLOORPLAN FAIL"
    assert status != 0


@pytest.mark.parametrize("level, design, item, placed", [
    ("imc_lane", "lane_pin_side.def", "pin sides", True),
    ("imc_lane", "lane_scan.def", "scan flops", True),
    ("imc_lane", "lane_slvt.def", "SLVT share", True),
    ("imc_top", "top_channel.def", "channels", True),
    ("imc_lane", "lane_wire_layer.def", "signal wire layers", False),
    ("imc_top", "top_sram_facing.def", "SRAM orientation", True),
    ("imc_top", "top_wire_over.def", "wires over partitions", False),
])
def test_bad_design_fails(level, design, item, placed):
    status, lines, failures = run_check(level, design, placed)
    assert item in failures
    assert lines[-1] == "FLOORPLAN FAIL"
    assert status != 0


def test_missing_database_fails():
    status, lines, failures = run_check("imc_lane", "no_such.def")
    assert lines[-1] == "FLOORPLAN FAIL"
    assert status != 0


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(CASES, "make_cases.py"), str(tmp_path)], check=True)
    for name in sorted(os.listdir(tmp_path)):
        assert filecmp.cmp(tmp_path / name, os.path.join(CASES, name), shallow=False), name
