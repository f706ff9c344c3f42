# ---------------------------------------------------------------------------
# test_scan_shift.py
# Scan shift check on small stitched netlists
# ---------------------------------------------------------------------------
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "checks", "scan_shift.py")
CASES = os.path.join(ROOT, "tests", "cases")
GOOD = os.path.join(CASES, "scan_shift_good")
CONFIG = os.path.join(GOOD, "config.mk")


def run_check(work, level, *netlists, config=CONFIG, spares=None):
    command = [sys.executable, SCRIPT, level, *netlists, "--work", str(work)]
    if config:
        command += ["--config", config]
    if spares:
        command += ["--spare-flops", spares]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def broken(tmp_path, case, netlist):
    """A good netlist with the case's patch applied."""
    folder = tmp_path / case
    shutil.copytree(GOOD, folder)
    patch = os.path.join(CASES, case, netlist.replace(".v", ".patch"))
    subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "-i", patch], cwd=folder, check=True,
                   capture_output=True)
    return str(folder / netlist)


def chain_line(output, scan_in):
    lines = [line for line in output.splitlines() if line.startswith(scan_in + " ")]
    assert len(lines) == 1, output
    return lines[0]


# ---------------------------------------------------------------------------
# Good netlists
# ---------------------------------------------------------------------------
def test_partition_passes(tmp_path):
    status, output = run_check(tmp_path, "scan_case", os.path.join(GOOD, "scan_case.v"))
    assert status == 0, output
    assert output.rstrip().endswith("SCAN SHIFT PASS")
    rx_chain = chain_line(output, "scan_in[0]").split()
    core_chain = chain_line(output, "scan_in[1]").split()
    assert rx_chain[2:6] == ["rx_clk", "3", "no", "PASS"]
    assert core_chain[2:6] == ["core_clk", "5", "yes", "PASS"]
    assert os.path.isfile(tmp_path / "scan_shift.rpt")


def test_hierarchy_passes(tmp_path):
    status, output = run_check(tmp_path, "scan_top", os.path.join(GOOD, "scan_top.v"),
                               os.path.join(GOOD, "scan_case.v"), config=None)
    assert status == 0, output
    assert output.rstrip().endswith("SCAN SHIFT PASS")
    assert chain_line(output, "scan_in[2]").split()[2:6] == ["rx1_clk", "3", "no", "PASS"]
    assert chain_line(output, "scan_in[3]").split()[2:6] == ["core_clk", "5", "no", "PASS"]
    assert chain_line(output, "scan_in[4]").split()[2:6] == ["core_clk", "3", "yes", "PASS"]


# ---------------------------------------------------------------------------
# Broken netlists
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("case, message", [
    ("scan_shift_tied", "3 scan flops are on no chain"),
    ("scan_shift_gate", "shift mismatch"),
    ("scan_shift_clocks", "mixes clocks core_clk rx_clk"),
    ("scan_shift_stage1", "is a synchronizer first stage"),
    ("scan_shift_swap", "ends at scan_out[1], not at scan_out[0]"),
])
def test_broken_partition_fails(tmp_path, case, message):
    status, output = run_check(tmp_path / "work", "scan_case", broken(tmp_path, case, "scan_case.v"))
    assert status == 1, output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")
    assert message in output
    assert " FAIL " in chain_line(output, "scan_in[1]")


def test_unscanned_flop_fails(tmp_path):
    netlist = broken(tmp_path, "scan_shift_unscanned", "scan_case.v")
    status, output = run_check(tmp_path / "work", "scan_case", netlist)
    assert status == 1, output
    assert "1 flops have no scan input, e.g. u_core.status$_DFF_P_" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_broken_hierarchy_fails(tmp_path):
    status, output = run_check(tmp_path / "work", "scan_top", broken(tmp_path, "scan_shift_top_swap", "scan_top.v"),
                               os.path.join(GOOD, "scan_case.v"), config=None)
    assert status == 1, output
    assert "ends at scan_out[3], not at scan_out[2]" in output
    assert " PASS " in chain_line(output, "scan_in[4]")
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_wrong_clock_in_config_fails(tmp_path):
    config = tmp_path / "config.mk"
    config.write_text("export SCAN_CHAINS = {core_clk scan_in[0] scan_out[0]} {core_clk scan_in[1] scan_out[1]}\n")
    status, output = run_check(tmp_path / "work", "scan_case", os.path.join(GOOD, "scan_case.v"), config=str(config))
    assert status == 1, output
    assert "is clocked by rx_clk, configured for core_clk" in output


# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
SPARES = "spare_*_flop_*"


def spare_line(output, name):
    lines = [line for line in output.splitlines() if line.startswith(name + " ")]
    assert len(lines) == 1, output
    return lines[0]


def test_spare_flop_on_its_chain_passes(tmp_path):
    status, output = run_check(tmp_path, "scan_top", os.path.join(GOOD, "scan_top.v"),
                               os.path.join(GOOD, "scan_case.v"), config=None, spares=SPARES)
    assert status == 0, output
    line = spare_line(output, "spare_regs_flop_core_clk")
    assert line.split()[1:5] == ["scan_in[4]", "2", "of", "3"]
    assert "TIELOx1_ASAP7_75t_R spare_regs_tie pin L" in line
    assert line.endswith("PASS  shifted")
    assert output.rstrip().endswith("SCAN SHIFT PASS")


def test_used_spare_flop_passes(tmp_path):
    netlist = broken(tmp_path, "scan_shift_spare_used", "scan_top.v")
    status, output = run_check(tmp_path / "work", "scan_top", netlist, os.path.join(GOOD, "scan_case.v"),
                               config=None, spares=SPARES)
    assert status == 0, output
    line = spare_line(output, "spare_regs_flop_core_clk")
    assert "flop u_regs.ready$_DFF_P_" in line
    assert line.endswith("PASS  shifted")


def test_spare_flop_off_its_chain_fails(tmp_path):
    netlist = broken(tmp_path, "scan_shift_spare_off", "scan_top.v")
    status, output = run_check(tmp_path / "work", "scan_top", netlist, os.path.join(GOOD, "scan_case.v"),
                               config=None, spares=SPARES)
    assert status == 1, output
    assert spare_line(output, "spare_regs_flop_core_clk").endswith("FAIL  on no chain")
    assert "ERROR: spare flop spare_regs_flop_core_clk is on no chain" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_no_spare_flop_fails(tmp_path):
    status, output = run_check(tmp_path, "scan_case", os.path.join(GOOD, "scan_case.v"), spares=SPARES)
    assert status == 1, output
    assert "no scan flop matches the spare flop pattern spare_*_flop_*" in output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


# ---------------------------------------------------------------------------
# Checks that cannot run
# ---------------------------------------------------------------------------
def test_missing_netlist_fails(tmp_path):
    status, output = run_check(tmp_path, "scan_case", os.path.join(GOOD, "absent.v"))
    assert status == 1, output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_unparsed_netlist_fails(tmp_path):
    netlist = tmp_path / "scan_case.v"
    netlist.write_text(open(os.path.join(GOOD, "scan_case.v")).read().replace("endmodule", "always @* ;\nendmodule"))
    status, output = run_check(tmp_path / "work", "scan_case", str(netlist))
    assert status == 1, output
    assert output.rstrip().endswith("SCAN SHIFT FAIL")


def test_missing_simulator_fails(tmp_path):
    empty = tmp_path / "bin"
    empty.mkdir()
    environment = dict(os.environ, PATH=str(empty))
    result = subprocess.run([sys.executable, SCRIPT, "scan_case", os.path.join(GOOD, "scan_case.v"),
                             "--work", str(tmp_path / "work")], capture_output=True, text=True, timeout=60,
                            env=environment)
    assert result.returncode == 1
    assert "iverilog is not installed" in result.stdout
    assert result.stdout.rstrip().endswith("SCAN SHIFT FAIL")
