# ---------------------------------------------------------------------------
# test_manifest.py
# Hand-off manifest on small folders
# ---------------------------------------------------------------------------
import csv
import hashlib
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MANIFEST = os.path.join(ROOT, "flow", "common", "manifest.sh")


def handoff(tmp_path, names):
    folder = tmp_path / "handoff"
    for name in names:
        level = name.split("/")[0]
        (folder / level).mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(f"{name}\n")
    return folder


def run(folder):
    return subprocess.run(["bash", MANIFEST, str(folder)], capture_output=True, text=True, timeout=60)


def test_views_are_listed_with_mode_corner_and_checksum(tmp_path):
    folder = handoff(tmp_path, ["imc_lane/imc_lane.v", "imc_lane/imc_lane_func_slow.lib",
                                "imc_lane/imc_lane_shift_fast.lib", "imc_lane/imc_lane_func.sdc",
                                "imc_top/imc_top.gds"])
    result = run(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(folder / "manifest.csv") as table:
        rows = {row["file"]: row for row in csv.DictReader(table)}
    assert sorted(rows) == ["imc_lane/imc_lane.v", "imc_lane/imc_lane_func.sdc", "imc_lane/imc_lane_func_slow.lib",
                            "imc_lane/imc_lane_shift_fast.lib", "imc_top/imc_top.gds"]
    assert (rows["imc_lane/imc_lane_func_slow.lib"]["mode"], rows["imc_lane/imc_lane_func_slow.lib"]["corner"]) == ("func", "SS")
    assert (rows["imc_lane/imc_lane_shift_fast.lib"]["mode"], rows["imc_lane/imc_lane_shift_fast.lib"]["corner"]) == ("shift", "FF")
    assert (rows["imc_lane/imc_lane_func.sdc"]["mode"], rows["imc_lane/imc_lane_func.sdc"]["corner"]) == ("func", "all")
    assert rows["imc_top/imc_top.gds"]["sha256"] == hashlib.sha256(b"imc_top/imc_top.gds\n").hexdigest()


def test_a_refused_sdc_is_left_out_and_named(tmp_path):
    folder = handoff(tmp_path, ["imc_top/imc_top.v", "imc_top/imc_top_func.sdc.unverified"])
    result = run(folder)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "imc_top_func.sdc.unverified failed its read-back and is left out" in result.stderr
    assert "unverified" not in (folder / "manifest.csv").read_text()


def test_a_stray_file_fails(tmp_path):
    folder = handoff(tmp_path, ["imc_top/imc_top.v", "imc_top/notes.txt"])
    result = run(folder)
    assert result.returncode != 0
    assert "notes.txt is not a view" in result.stderr
