# ---------------------------------------------------------------------------
# test_spef_stitch.py
# Flat SPEF of the top joined at partition pins
# ---------------------------------------------------------------------------
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "spef_stitch")
sys.path.insert(0, os.path.join(ROOT, "checks"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import spef_stitch  # noqa: E402


def stitch(tmp_path, top="top.spef", lane="lane.spef", copies="u_lane0,u_lane1"):
    out = tmp_path / "flat.spef"
    result = subprocess.run(
        [sys.executable, os.path.join(ROOT, "checks", "spef_stitch.py"),
         "--top", str(tmp_path / top) if os.path.exists(tmp_path / top) else os.path.join(CASE, top),
         "--lane", os.path.join(CASE, lane), "--copies", copies, "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def nets(path):
    spef = spef_stitch.Spef(str(path))
    return {net.name: net for net in spef.nets}


def test_joined_net_holds_both_levels(tmp_path):
    result, out = stitch(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "1 top nets joined at 2 partition pins" in result.stdout
    flat = nets(out)
    sample = flat["sample"]
    assert sample.cap == pytest.approx(0.019)
    pins = sorted(words[1] for words in sample.conn)
    assert pins == ["capture:D", "u_lane0/driver:Y", "u_lane1/inside:A"]
    resistors = {(a, b): value for a, b, value in sample.res}
    assert resistors[("u_lane0/driver:Y", "sample:1000001")] == 10
    assert resistors[("sample:1000001", "sample:1999999")] == 20
    assert resistors[("sample:1999999", "sample:1")] == 30
    assert resistors[("sample:1", "sample:2999999")] == 50
    assert resistors[("sample:2999999", "sample:2000001")] == 5


def test_unjoined_ports_stay_in_their_copy(tmp_path):
    result, out = stitch(tmp_path)
    assert result.returncode == 0, result.stderr
    flat = nets(out)
    assert "u_lane0/data_in" in flat and "u_lane1/data_out" in flat
    assert "u_lane0/data_out" not in flat and "u_lane1/data_in" not in flat
    assert len(flat) == 3


def test_partition_pin_without_port_net_fails(tmp_path):
    text = open(os.path.join(CASE, "top.spef")).read()
    (tmp_path / "bad_top.spef").write_text(text.replace("*4:data_in", "*4:data_missing"))
    result, _ = stitch(tmp_path, top="bad_top.spef")
    assert result.returncode == 1
    assert "u_lane1:data_missing has no port net" in result.stderr


def test_unreadable_line_fails(tmp_path):
    text = open(os.path.join(CASE, "top.spef")).read()
    (tmp_path / "bad_top.spef").write_text(text.replace("2 *1:1 0.010", "2 *1:1 0.010 0.5 7"))
    result, _ = stitch(tmp_path, top="bad_top.spef")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


# ---------------------------------------------------------------------------
# The flat timing check on the small netlists
# ---------------------------------------------------------------------------
def test_top_parasitics_without_partitions_fail(tmp_path, monkeypatch):
    import test_sta_checks

    top_only = tmp_path / "top_only.spef"
    lane_netlist = os.path.join(ROOT, "tests", "cases", "sta_lane", "imc_lane.v")
    top_netlist = os.path.join(ROOT, "tests", "cases", "sta_top", "imc_top.v")
    test_sta_checks.write_spef([lane_netlist, top_netlist], "imc_top", top_only)
    monkeypatch.setenv("CHECK_FLAT_SPEF", str(top_only))
    verdict, output = test_sta_checks.run(tmp_path, "flat_timing", "imc_top")
    assert verdict == "FAIL"
    assert "the SPEF misses the nets of core_root/Y" in output
    assert "loads across a partition pin among them: 0" not in output
