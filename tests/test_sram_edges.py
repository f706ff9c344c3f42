# ---------------------------------------------------------------------------
# test_sram_edges.py
# The SRAM clock edge check fails on a bad input
# ---------------------------------------------------------------------------
import os
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "checks", "sram_edges.sh")
WORK = os.path.join(ROOT, "build", "sram_edges_gate_high")


def run_check(*arguments):
    result = subprocess.run(["bash", SCRIPT, *arguments], cwd=ROOT, capture_output=True,
                            text=True, timeout=1800)
    return result.returncode, result.stdout.strip().splitlines()


def test_gate_enable_tied_high_fails():
    rtl = os.path.join(WORK, "rtl")
    shutil.rmtree(WORK, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    patch = os.path.join(CASES, "sram_edges_gate_high", "sram_coef.patch")
    subprocess.run(["patch", "-p1", "--forward", "-i", patch], cwd=rtl, check=True,
                   capture_output=True)

    status, lines = run_check("--rtl", rtl, "--out", os.path.join(WORK, "out"))
    assert status != 0
    assert lines[-1] == "SRAM EDGES FAIL"

    # Every coefficient SRAM takes an edge in every cycle, the block SRAMs are untouched
    cycles = next(int(line.split()[-1]) for line in lines if line.startswith("core_clk cycles"))
    rows = {line.split()[0]: line.split() for line in lines if ".u_ram " in line}
    assert len(rows) == 10
    for phase in range(8):
        row = rows[f"g_phase[{phase}].u_slice.u_sram.u_ram"]
        assert int(row[2]) == cycles
        assert 0 < int(row[3]) < cycles
        assert row[-1] == "edges"
        assert any(line.startswith(f"FAIL  g_phase[{phase}].u_slice.u_sram.u_ram: {cycles} clock edges")
                   for line in lines)
    for block in range(2):
        assert rows[f"u_estimator.u_decimator.g_block[{block}].u_sram.u_ram"][-1] == "equal"


def test_missing_rtl_fails(tmp_path):
    status, lines = run_check("--rtl", str(tmp_path / "none"), "--out", str(tmp_path / "out"))
    assert status != 0
    assert lines[-1] == "SRAM EDGES FAIL"
