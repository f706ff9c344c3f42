# ---------------------------------------------------------------------------
# test_eco_compare.py
# Before-and-after record of a metal-only ECO
# ---------------------------------------------------------------------------
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_compare"


def run(folder):
    command = [sys.executable, str(ROOT / "checks" / "eco_compare.py")]
    for name in ("before-slow", "after-slow", "before-fast", "after-fast"):
        command += [f"--{name}", str(folder / f"{name.replace('-', '_')}.rpt")]
    command += ["--before-def", str(folder / "before.def"), "--after-def", str(folder / "after.def")]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.fixture
def case(tmp_path):
    for path in CASES.iterdir():
        shutil.copy(path, tmp_path / path.name)
    return tmp_path


def test_record_of_a_good_pair(case):
    result = run(case)
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[-1] == "ECO_COMPARE PASS"
    assert "Core clock at the top's clock pins, SS: 3 pins in both, 1 moved by 0.01 ps or more, " \
           "largest change 0.05 ps at spare_deskew_flop_core_clk/CLK" in lines
    assert any("SS setup spare_flop_d" in line and "before no path" in line and "+807.00 ps" in line
               for line in lines)
    assert "Signal nets: 3 before, 4 after, 1 added, 0 removed, 1 with other wiring" in lines
    assert "  eco1_new: before none, after M2 M3 V2" in lines
    assert "  spare_low: before M1 M2 V1, after M1 M2 V1" in lines
    assert "Layers with changed wiring: M1 M2 M3 V1 V2" in lines


def test_timing_run_that_did_not_pass(case):
    text = (case / "after_fast.rpt").read_text().replace("ECO_RECORD PASS", "ECO_RECORD FAIL")
    (case / "after_fast.rpt").write_text(text)
    result = run(case)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "ECO_COMPARE FAIL"


def test_unparsed_timing_line(case):
    text = (case / "before_slow.rpt").read_text().replace("path\tworst\t12.80\t", "path\tworst\t12.80 ")
    (case / "before_slow.rpt").write_text(text)
    assert run(case).returncode == 1


def test_path_lost_after_the_eco(case):
    text = (case / "after_slow.rpt").read_text()
    text = "\n".join(line for line in text.splitlines() if "acq_valid_d" not in line) + "\n"
    (case / "after_slow.rpt").write_text(text)
    result = run(case)
    assert result.returncode == 1
    assert "acq_valid_d is missing" in result.stdout


def test_unknown_via(case):
    text = (case / "after.def").read_text().replace("( 90 * ) VIA23", "( 90 * ) MYVIA")
    (case / "after.def").write_text(text)
    result = run(case)
    assert result.returncode == 1
    assert "MYVIA" in result.stdout


def test_missing_nets_section(case):
    (case / "before.def").write_text("VERSION 5.8 ;\nEND DESIGN\n")
    assert run(case).returncode == 1
