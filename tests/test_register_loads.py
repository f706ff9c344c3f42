# ---------------------------------------------------------------------------
# test_register_loads.py
# The register load table fails when its RTL is missing
# ---------------------------------------------------------------------------
import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "checks", "register_loads.sh")


def test_missing_rtl_fails(tmp_path):
    result = subprocess.run(["bash", SCRIPT, "--rtl", str(tmp_path / "none"), "--out", str(tmp_path / "out")],
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    lines = result.stdout.strip().splitlines()
    assert result.returncode != 0
    assert lines[-1] == "REGISTER LOADS FAIL"
    assert any("synthesis of" in line for line in lines)
