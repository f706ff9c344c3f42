# ---------------------------------------------------------------------------
# test_eco1_drc.py
# Rule markers that an ECO adds around its nets
# ---------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco1_drc"


def run(after, neighbours):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "imc_top" / "eco1_drc.py"),
                           str(CASES / "before.rpt"), str(CASES / after), str(CASES / "nets.txt"),
                           str(neighbours)], capture_output=True, text=True)


def test_window_without_new_markers(tmp_path):
    result = run("after_clean.rpt", tmp_path / "neighbours.txt")
    assert result.returncode == 0, result.stdout
    assert "1 markers in the window before, 1 after, 0 new" in result.stdout
    assert not (tmp_path / "neighbours.txt").exists()


def test_new_marker_adds_its_other_net(tmp_path):
    neighbours = tmp_path / "neighbours.txt"
    neighbours.write_text("net8268\n")
    result = run("after_new.rpt", neighbours)
    assert result.returncode == 2, result.stdout
    assert "new Corner Spacing on M2" in result.stdout
    assert neighbours.read_text().split() == ["net8268", "net8282"]


def test_unread_marker_fails(tmp_path):
    result = run("after_broken.rpt", tmp_path / "neighbours.txt")
    assert result.returncode == 1
    assert "unread marker" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run("absent.rpt", tmp_path / "neighbours.txt")
    assert result.returncode == 1
