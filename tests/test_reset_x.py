# ---------------------------------------------------------------------------
# test_reset_x.py
# The four-state reset check fails on bad inputs
# ---------------------------------------------------------------------------
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "checks", "reset_x.sh")


def run_check(*arguments):
    result = subprocess.run(["bash", SCRIPT, *arguments], cwd=ROOT, capture_output=True,
                            text=True, timeout=300)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines


def test_lane_without_valid_reset_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    patch = os.path.join(CASES, "reset_x_lane_valid", "eb_read.patch")
    subprocess.run(["patch", "-p1", "--forward", "-i", patch], cwd=rtl, check=True,
                   capture_output=True)

    status, lines = run_check("--level", "imc_lane", "--rtl", str(rtl), "--out", str(tmp_path / "out"))
    assert status != 0
    assert lines[-1] == "RESET X FAIL"
    assert "RESET X FAIL imc_lane: 4 control outputs unknown after reset" in lines
    assert any(line.startswith("unknown  lane_valid") for line in lines)


def test_missing_rtl_fails(tmp_path):
    status, lines = run_check("--level", "imc_lane", "--rtl", str(tmp_path / "none"),
                              "--out", str(tmp_path / "out"))
    assert status != 0
    assert lines[-1] == "RESET X FAIL"


# ---------------------------------------------------------------------------
# Top: acq_valid held after a core reset
# ---------------------------------------------------------------------------
def top_rtl(tmp_path, case, patch):
    rtl = tmp_path / "rtl"
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "-i", os.path.join(CASES, case, patch)],
                   cwd=rtl, check=True, capture_output=True)
    return str(rtl)


def test_top_passes_with_lanes_aligned(tmp_path):
    status, lines = run_check("--level", "imc_top", "--out", str(tmp_path / "out"))
    assert status == 0, "\n".join(lines)
    assert lines[-1] == "RESET X PASS"
    assert any(line.startswith("wrote    0x00000001 to 0x0004") for line in lines)
    assert any(line.startswith("aligned  ") for line in lines)


@pytest.mark.parametrize("case, patch, line", [
    ("reset_x_set_active", "swap_ctrl.patch", "unknown  acq_valid"),
    ("reset_x_no_start", "deskew.patch", "violated no sample with the lanes aligned"),
    ("reset_x_valid_ungated", "acq_out.patch", "violated acq_valid 1 with no swap since the core reset"),
])
def test_top_broken_rtl_fails(tmp_path, case, patch, line):
    status, lines = run_check("--level", "imc_top", "--rtl", top_rtl(tmp_path, case, patch),
                              "--out", str(tmp_path / "out"))
    assert status != 0
    assert lines[-1] == "RESET X FAIL"
    assert any(text.startswith(line) for text in lines), "\n".join(lines)


def test_top_missing_rtl_fails(tmp_path):
    status, lines = run_check("--level", "imc_top", "--rtl", str(tmp_path / "none"),
                              "--out", str(tmp_path / "out"))
    assert status != 0
    assert "RESET X FAIL imc_top: no RTL in " + str(tmp_path / "none") in lines
    assert lines[-1] == "RESET X FAIL"


def test_unknown_level_fails(tmp_path):
    status, lines = run_check("--level", "imc_core", "--out", str(tmp_path / "out"))
    assert status != 0
    assert lines[-1] == "RESET X FAIL"
