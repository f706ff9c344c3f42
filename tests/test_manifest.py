# ---------------------------------------------------------------------------
# test_manifest.py
# Hand-off manifest on small folders
# ---------------------------------------------------------------------------
import csv
import hashlib
import os
import struct
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MANIFEST = os.path.join(ROOT, "flow", "common", "manifest.sh")
REFERENCE = os.path.join(ROOT, "flow", "common", "handoff_reference.sh")


def gds(date):
    """A one-cell library whose headers carry the date."""
    def record(kind, data=b""):
        return struct.pack(">HH", 4 + len(data), kind) + data
    stamp = struct.pack(">12H", *date, *date)
    box = struct.pack(">10i", 0, 0, 0, 100, 100, 100, 100, 0, 0, 0)
    return b"".join([
        record(0x0002, struct.pack(">H", 600)), record(0x0102, stamp), record(0x0206, b"LIB\0"),
        record(0x0305, bytes(16)), record(0x0502, stamp), record(0x0606, b"TOP\0"),
        record(0x0800), record(0x0D02, struct.pack(">H", 1)), record(0x0E02, struct.pack(">H", 0)),
        record(0x1003, box), record(0x1100), record(0x0700), record(0x0400),
    ])


def handoff(tmp_path, names):
    """Views holding their own names, the GDS a library of one cell."""
    folder = tmp_path / "handoff"
    folder.mkdir()
    for name in names:
        level = name.split("/")[0]
        (folder / level).mkdir(exist_ok=True)
        if name.endswith(".gds"):
            (folder / name).write_bytes(gds((2026, 12, 25, 0, 0, 0)))
        else:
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
    assert rows["imc_top/imc_top.gds"]["sha256"] == hashlib.sha256(gds((2026, 12, 25, 0, 0, 0))).hexdigest()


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


# ---------------------------------------------------------------------------
# Changes against a released hand-off
# ---------------------------------------------------------------------------
RELEASED = {
    "imc_lane/imc_lane.gds": gds((2026, 12, 25, 23, 28, 20)),
    "imc_lane/imc_lane.spef": b'*SPEF "IEEE 1481-1998"\n*DATE "23:27:56 Friday December 25, 2026"\n*D_NET a 1.0\n',
    "imc_lane/imc_lane_func.sdc": b"# commit 7900161\ncreate_clock -period 1000 [get_ports core_clk]\n",
    "imc_lane/imc_lane.v": b"module imc_lane; endmodule\n",
    "imc_top/imc_top.v": b"module imc_top; endmodule\n",
    "imc_top/imc_top.lef": b"MACRO imc_top\n",
}


def released_reference(tmp_path):
    folder = tmp_path / "released"
    for name, data in RELEASED.items():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_bytes(data)
    reference = tmp_path / "release_1_1" / "handoff_reference.csv"
    reference.parent.mkdir()
    result = subprocess.run(["bash", REFERENCE, str(folder), "Release 1.1 build", str(reference)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    return reference


def test_reference_says_how_it_was_made(tmp_path):
    lines = released_reference(tmp_path).read_text().splitlines()
    assert lines[0] == "# Release 1.1 build: digests of its hand-off, for flow/common/manifest.sh"
    assert lines[1] == "# Generated by flow/common/handoff_reference.sh, not edited by hand"
    assert lines[2] == "file,bytes,sha256,content_sha256"
    assert [line.split(",")[0] for line in lines[3:]] == sorted(RELEASED)


def test_views_are_marked_against_the_release(tmp_path):
    reference = released_reference(tmp_path)
    folder = tmp_path / "handoff"
    views = dict(RELEASED)
    views["imc_lane/imc_lane.gds"] = gds((2027, 1, 4, 9, 0, 0))
    views["imc_lane/imc_lane.spef"] = RELEASED["imc_lane/imc_lane.spef"].replace(b"23:27:56", b"09:00:00")
    views["imc_lane/imc_lane_func.sdc"] = b"# commit 0123456\n" + RELEASED["imc_lane/imc_lane_func.sdc"]
    views["imc_top/imc_top.v"] = b"module imc_top; wire eco; endmodule\n"
    views["imc_top/imc_top_func.sdc"] = b"create_clock -period 1000 [get_ports core_clk]\n"
    del views["imc_top/imc_top.lef"]
    for name, data in views.items():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_bytes(data)

    result = subprocess.run(["bash", MANIFEST, str(folder), str(reference)], capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(folder / "manifest.csv") as table:
        rows = {row["file"]: row for row in csv.DictReader(table)}
    assert {name: row["release_1_1"] for name, row in rows.items()} == {
        "imc_lane/imc_lane.gds": "unchanged",
        "imc_lane/imc_lane.spef": "unchanged",
        "imc_lane/imc_lane_func.sdc": "unchanged",
        "imc_lane/imc_lane.v": "unchanged",
        "imc_top/imc_top.v": "changed",
        "imc_top/imc_top_func.sdc": "new",
    }
    assert rows["imc_lane/imc_lane.gds"]["sha256"] == hashlib.sha256(views["imc_lane/imc_lane.gds"]).hexdigest()
    assert "imc_top/imc_top.lef of release_1_1 is not in this hand-off" in result.stderr
    assert "against release_1_1: 1 changed, 1 new, 4 unchanged" in result.stdout


def test_a_changed_shape_is_a_change(tmp_path):
    reference = released_reference(tmp_path)
    folder = handoff(tmp_path, [])
    (folder / "imc_lane").mkdir()
    moved = gds((2026, 12, 25, 23, 28, 20)).replace(struct.pack(">i", 100), struct.pack(">i", 101), 1)
    (folder / "imc_lane" / "imc_lane.gds").write_bytes(moved)
    result = subprocess.run(["bash", MANIFEST, str(folder), str(reference)], capture_output=True, text=True,
                            timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "imc_lane/imc_lane.gds,imc_lane,all,all" in (folder / "manifest.csv").read_text()
    assert (folder / "manifest.csv").read_text().rstrip().endswith(",changed")


def test_a_cut_gds_fails(tmp_path):
    folder = handoff(tmp_path, [])
    (folder / "imc_lane").mkdir()
    (folder / "imc_lane" / "imc_lane.gds").write_bytes(gds((2026, 12, 25, 23, 28, 20))[:-10])
    result = run(folder)
    assert result.returncode != 0
    assert "imc_lane.gds" in result.stderr


def test_a_missing_reference_fails(tmp_path):
    folder = handoff(tmp_path, ["imc_top/imc_top.v"])
    result = subprocess.run(["bash", MANIFEST, str(folder), str(tmp_path / "none.csv")], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode != 0
    assert "none.csv is missing" in result.stderr
