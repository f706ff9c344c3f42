# ---------------------------------------------------------------------------
# test_sta_checks.py
# Clock tree, Gray pointer and flat timing checks on small netlists
# ---------------------------------------------------------------------------
import glob
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RUN_STA = os.path.join(ROOT, "checks", "run_sta.sh")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# The small netlists use LVT buffers and flops, and the design's RVT clock gate
CORNER_LIBRARIES = {
    "slow": ["asap7sc7p5t_INVBUF_LVT_SS_nldm_*", "asap7sc7p5t_SEQ_LVT_SS_nldm_*",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_*"],
    "fast": ["asap7sc7p5t_INVBUF_LVT_FF_nldm_*", "asap7sc7p5t_SEQ_LVT_FF_nldm_*",
             "asap7sc7p5t_SEQ_RVT_FF_nldm_*"],
}

# The SRAM views exist at one corner only and serve both, as in run_sta.sh
SRAM_LIBRARIES = ["fakeram_256x128.lib", "fakeram_256x64.lib"]

OUTPUTS = {"Y", "Q", "QN"}


def liberty(corner, level):
    files = []
    for pattern in CORNER_LIBRARIES[corner]:
        found = sorted(glob.glob(os.path.join(LIBRARY_DIR, pattern)))
        assert found, f"no Liberty {pattern} under {LIBRARY_DIR}"
        files.append(found[0])
    if level == "imc_top":
        for name in SRAM_LIBRARIES:
            path = os.path.join(LIBRARY_DIR, name)
            assert os.path.isfile(path), f"no Liberty {path}"
            files.append(path)
    return " ".join(files)


# ---------------------------------------------------------------------------
# Lumped parasitics
# ---------------------------------------------------------------------------
def read_modules(paths):
    """Ports and instances of every module in the small netlists."""
    modules = {}
    for path in paths:
        current = None
        with open(path) as netlist:
            for line in netlist:
                line = line.strip()
                if line.startswith("module "):
                    current = {"ports": {}, "instances": []}
                    modules[line.split()[1]] = current
                elif line.startswith(("input ", "output ")):
                    direction, name = line.rstrip(";").split()
                    current["ports"][name] = "I" if direction == "input" else "O"
                elif line.startswith(("//", "wire ", "endmodule")) or not line:
                    continue
                else:
                    match = re.match(r"(\S+)\s+(\\\S+ |\S+)\s*\((.*)\);$", line)
                    assert match, f"{path}: cannot read '{line}'"
                    cell, name, connections = match.groups()
                    pins = re.findall(r"\.(\w+)\((\w*)\)", connections)
                    current["instances"].append((cell, name.strip().lstrip("\\"), pins))
    return modules


def spef_name(name):
    return re.sub(r"([\[\]$])", r"\\\1", name)


def write_spef(netlists, module, path, drop=(), heavy=None, far=None):
    """A star of 0.05 kOhm branches and 1 fF a pin on every net of module,
    or the capacitance that heavy gives a net, in fF. far gives the branch
    to a port of module its own resistance, in kOhm."""
    heavy = heavy or {}
    far = far or {}
    modules = read_modules(netlists)
    design = modules[module]
    nets = {}
    for port, direction in design["ports"].items():
        nets.setdefault(port, []).append(("*P", port, direction))
    for cell, name, pins in design["instances"]:
        for pin, net in pins:
            if not net:
                continue
            if cell in modules:
                direction = modules[cell]["ports"][pin]
            else:
                direction = "O" if pin in OUTPUTS else "I"
            nets.setdefault(net, []).append(("*I", f"{spef_name(name)}:{pin}", direction))

    lines = [
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE ""', '*VENDOR ""',
        '*PROGRAM "test_sta_checks.py"', '*VERSION ""', '*DESIGN_FLOW ""',
        "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS",
    ]
    lines += [f"{port} {direction}" for port, direction in design["ports"].items()]
    for net, pins in nets.items():
        if net in drop:
            continue
        cap = heavy.get(net, len(pins))
        lines += ["", f"*D_NET {net} {cap:.3f}", "*CONN"]
        lines += [f"{kind} {node} {direction}" for kind, node, direction in pins]
        lines += ["*CAP", f"1 {net}:1 {cap:.3f}", "*RES"]
        lines += [f"{index} {net}:1 {node} {far.get(node, 0.05) if kind == '*P' else 0.05}"
                  for index, (kind, node, _) in enumerate(pins, 1)]
        lines.append("*END")
    with open(path, "w") as spef:
        spef.write("\n".join(lines) + "\n")
    return path


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def netlist(tmp_path, case, good, name):
    """The good netlist, or a copy with the case's patch applied. A tuple
    of cases applies their patches in turn."""
    if case == good:
        return os.path.join(CASES, good, name + ".v")
    cases = (case,) if isinstance(case, str) else case
    folder = tmp_path / cases[-1]
    shutil.copytree(os.path.join(CASES, good), folder)
    for each in cases:
        subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "-i", os.path.join(CASES, each, name + ".patch")],
                       cwd=folder, check=True, capture_output=True)
    return str(folder / (name + ".v"))


def constraints(tmp_path, case, good, name):
    """The good SDC, or a copy with the case's patch of it applied."""
    if case == good:
        return os.path.join(CASES, good, name + ".sdc")
    folder = tmp_path / (case + "_sdc")
    shutil.copytree(os.path.join(CASES, good), folder)
    subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "-i", os.path.join(CASES, case, name + ".sdc.patch")],
                   cwd=folder, check=True, capture_output=True)
    return str(folder / (name + ".sdc"))


def run(tmp_path, check, level, corner="slow", lane="sta_lane", top="sta_top",
        limits="", lane_spef=None, drop=(), heavy=None, far=None, lane_far=None, top_sdc="sta_top",
        lane_sdc="sta_lane", mode="func"):
    lane_netlist = netlist(tmp_path, lane, "sta_lane", "imc_lane")
    top_netlist = netlist(tmp_path, top, "sta_top", "imc_top")
    if lane_spef is None:
        lane_spef = write_spef([lane_netlist], "imc_lane", tmp_path / "imc_lane.spef", drop, far=lane_far)
    top_spef = write_spef([lane_netlist, top_netlist], "imc_top", tmp_path / "imc_top.spef",
                          heavy=heavy, far=far)
    environment = dict(
        os.environ,
        CHECK_OUT=str(tmp_path / "out"),
        CHECK_LIBERTY=liberty(corner, level),
        CHECK_LANE_NETLIST=lane_netlist,
        CHECK_LANE_SPEF=str(lane_spef),
        CHECK_LANE_SDC=constraints(tmp_path, lane_sdc, "sta_lane", "imc_lane"),
        CHECK_TOP_NETLIST=top_netlist,
        CHECK_TOP_SPEF=str(top_spef),
        CHECK_TOP_SDC=constraints(tmp_path, top_sdc, "sta_top", "imc_top"),
        CHECK_LIMITS=os.path.join(CASES, "sta_limits", limits) if limits else "",
        CHECK_TIMEOUT="60",
    )
    result = subprocess.run(["bash", RUN_STA, check, level, corner, mode], env=environment,
                            capture_output=True, text=True, timeout=120)
    lines = result.stdout.strip().splitlines()
    name = check.upper()
    assert lines and lines[-1] in (f"{name} PASS", f"{name} FAIL"), result.stdout + result.stderr
    verdict = lines[-1].split()[-1]
    assert (result.returncode == 0) == (verdict == "PASS"), result.stdout
    return verdict, result.stdout


def row(output, *words):
    """The table row that starts with words."""
    for line in output.splitlines():
        if line.split()[: len(words)] == list(words):
            return line.split()
    raise AssertionError(f"no row {words} in\n{output}")


# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_clock_tree_partition_passes(tmp_path, corner):
    verdict, output = run(tmp_path, "clock_tree", "imc_lane", corner)
    assert verdict == "PASS", output
    assert row(output, "core_clk", "partition")[2] == "11"
    assert row(output, "rx_clk", "all")[2] == "10"


def test_clock_tree_hierarchy_passes(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_top")
    assert verdict == "PASS", output
    assert row(output, "core_clk", "all")[2] == str(1 + 8 * 11)
    for lane in range(8):
        assert row(output, "core_clk", f"u_lane{lane}")[-1] == "pass"
        assert row(output, f"rx{lane}_clk", f"u_lane{lane}")[2] == "10"


def test_clock_tree_skewed_register_fails(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_lane", lane="sta_skewed_tree")
    assert verdict == "FAIL"
    assert row(output, "core_clk", "partition")[-1] == "FAIL"
    assert row(output, "rx_clk", "all")[-1] == "pass"


def test_clock_tree_skewed_copy_fails_in_hierarchy(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_top", lane="sta_skewed_tree")
    assert verdict == "FAIL"
    assert row(output, "core_clk", "u_lane3")[-1] == "FAIL"


def test_clock_tree_lane_clock_without_sinks_fails(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_top", top="sta_top_shared_rx_clock")
    assert verdict == "FAIL"
    assert row(output, "rx3_clk", "u_lane3")[2:] == ["0", "-", "-", "-", "-", "350", "80", "FAIL"]
    assert row(output, "rx2_clk", "u_lane2")[-1] == "pass"
    assert row(output, "rx2_clk", "u_lane3")[-1] == "FAIL"
    assert "FAIL: rx3_clk reaches no register of u_lane3" in output


def test_clock_tree_tighter_limit_fails(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_lane", limits="tight.limits")
    assert verdict == "FAIL"
    assert row(output, "core_clk", "partition")[7] == "20"


def test_clock_tree_limit_file_never_relaxes(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_lane", lane="sta_skewed_tree",
                          limits="loose.limits")
    assert verdict == "FAIL"
    assert row(output, "core_clk", "partition")[8] == "80"


def test_clock_tree_skew_target_binds_inside_the_limit(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_top", limits="skew_target.limits")
    assert verdict == "FAIL"
    assert row(output, "core_clk", "all")[8:] == ["70", "FAIL"]
    assert float(row(output, "core_clk", "all")[5]) < 85


def test_clock_tree_skew_target_never_relaxes(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_top", limits="loose_target.limits")
    assert verdict == "PASS", output
    assert row(output, "core_clk", "all")[8] == "85"


# SRAM clock pins
SRAM_PINS = ["g_phase[0].u_slice.u_sram.u_ram/clk", "u_estimator.u_decimator.g_block[0].u_sram.u_ram/clk"]


@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_clock_tree_sram_pins_are_sinks(tmp_path, corner):
    verdict, output = run(tmp_path, "clock_tree", "imc_top", corner, top="sta_top_sram")
    assert verdict == "PASS", output
    assert row(output, "core_clk", "all")[2] == str(3 + 2 + 8 * 11)
    assert row(output, "core_clk", "top")[2] == "5"
    table = output[output.index("SRAM clock pins"):]
    for pin in SRAM_PINS:
        late, early = (float(value) for value in row(table, pin)[1:3])
        assert 0 < early <= late < 600


# The block SRAM's gate with its clock input open, and on rx0_clk
@pytest.mark.parametrize("case", ["sta_top_sram_open_gate", "sta_top_sram_lane_clock"])
def test_clock_tree_sram_pin_without_core_clk_fails(tmp_path, case):
    verdict, output = run(tmp_path, "clock_tree", "imc_top", top=("sta_top_sram", case))
    assert verdict == "FAIL"
    missing = [line for line in output.splitlines() if "has no arrival" in line]
    assert missing == [f"ERROR: core_clk has no arrival at {SRAM_PINS[1]}"], output


# ---------------------------------------------------------------------------
# Gray pointers
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_gray_pointer_partition_passes(tmp_path, corner):
    verdict, output = run(tmp_path, "gray_pointer", "imc_lane", corner)
    assert verdict == "PASS", output
    assert row(output, "imc_lane", "write")[2:4] == ["rx_clk", "5"]
    assert row(output, "imc_lane", "read")[2:4] == ["core_clk", "5"]


def test_gray_pointer_hierarchy_has_sixteen_buses(tmp_path):
    verdict, output = run(tmp_path, "gray_pointer", "imc_top")
    assert verdict == "PASS", output
    for lane in range(8):
        assert row(output, f"u_lane{lane}", "write")[2] == f"rx{lane}_clk"
        assert row(output, f"u_lane{lane}", "read")[2] == "core_clk"


def test_unknown_level_fails(tmp_path):
    verdict, output = run(tmp_path, "gray_pointer", "imc_core")
    assert verdict == "FAIL"


def test_gray_pointer_slow_bit_fails(tmp_path):
    verdict, output = run(tmp_path, "gray_pointer", "imc_lane", lane="sta_slow_gray_bit")
    assert verdict == "FAIL"
    assert row(output, "imc_lane", "write")[-1] == "FAIL"
    assert float(row(output, "imc_lane", "write")[6]) >= 250
    assert row(output, "imc_lane", "read")[-1] == "pass"


def test_gray_pointer_report_lists_each_bit(tmp_path):
    verdict, output = run(tmp_path, "gray_pointer", "imc_lane", lane="sta_slow_gray_bit")
    assert verdict == "FAIL"
    with open(tmp_path / "out" / "gray_pointer_imc_lane_func_slow.rpt") as report:
        text = report.read()
    assert "from the launching clock edge at its source pin" in " ".join(text.split())
    table = text[text.index("bit 0"):]
    bits = row(table, "imc_lane", "write", "rx_clk")
    arrivals = [float(value) for value in bits[3:8]]
    assert max(arrivals) == arrivals[4] and arrivals[4] - min(arrivals) >= 250
    assert float(bits[8]) == pytest.approx(arrivals[4] - min(arrivals), abs=0.2)
    assert bits[-1] == "FAIL"
    assert row(table, "imc_lane", "read", "core_clk")[-1] == "pass"
    pins = [line for line in text.splitlines() if "stage1[" in line]
    assert len(pins) == 2 * 5


def test_gray_pointer_late_bit_fails_on_arrival(tmp_path):
    verdict, output = run(tmp_path, "gray_pointer", "imc_lane", limits="early_gray.limits")
    assert verdict == "FAIL"
    for bus in ("write", "read"):
        assert float(row(output, "imc_lane", bus)[6]) < 1
        assert row(output, "imc_lane", bus)[-1] == "FAIL"
    with open(tmp_path / "out" / "gray_pointer_imc_lane_func_slow.rpt") as report:
        pins = [line.split() for line in report if "stage1[" in line]
    assert pins and all(line[-1] == "FAIL" for line in pins)


def test_gray_pointer_missing_bus_fails(tmp_path):
    verdict, output = run(tmp_path, "gray_pointer", "imc_lane", lane="sta_missing_bus")
    assert verdict == "FAIL"
    assert "read pointer: 0 first-stage D pins" in output


# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
def port_row(tmp_path, level, port):
    """The output port's row in the report, split at the note."""
    with open(tmp_path / "out" / f"flat_timing_{level}_func_slow.rpt") as report:
        text = report.read()
    table = text[text.index("output ports in ps"):]
    for line in table.splitlines():
        if line.split()[:1] == [port]:
            return line.split(None, 5)
    raise AssertionError(f"no port {port} in\n{table}")


def test_flat_timing_partition_passes(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_lane")
    assert verdict == "PASS", output
    assert "partition exceptions applied" not in output
    assert "judge the 1 output ports" in output
    assert port_row(tmp_path, "imc_lane", "lane_sample")[4] == "pass"


@pytest.mark.parametrize("corner", ["slow", "fast"])
def test_flat_timing_hierarchy_passes(tmp_path, corner):
    verdict, output = run(tmp_path, "flat_timing", "imc_top", corner)
    assert verdict == "PASS", output
    assert "partition exceptions applied to the copies: 32," in output
    assert row(output, "setup")[-1] == "pass"
    assert row(output, "hold")[-1] == "pass"
    assert row(output, "slew")[-1] == "pass"
    assert "judge the 8 output ports" in output
    for check in ("port_slew", "port_setup", "port_hold"):
        assert row(output, check)[-1] == "pass"
    assert "no setup" not in output and "no hold" not in output


def test_flat_timing_far_output_port_fails(tmp_path):
    # 20 kOhm between the partition's output register and the top's port:
    # the register's own pin stays fast, the port is slow
    verdict, output = run(tmp_path, "flat_timing", "imc_top", far={"acq_data5": 20.0})
    assert verdict == "FAIL"
    assert row(output, "slew")[-1] == "pass"
    assert row(output, "port_slew")[-1] == "FAIL"
    assert row(output, "port_slew")[3] == "1"
    assert float(row(output, "port_slew")[1]) < 0
    assert row(output, "acq_data5")[4] == "FAIL"
    port, transition, setup, hold, result, note = port_row(tmp_path, "imc_top", "acq_data5")
    assert float(transition) > 320 and result == "FAIL"
    assert note == "transition over 320 ps"
    assert port_row(tmp_path, "imc_top", "acq_data4")[4] == "pass"


def test_flat_timing_far_partition_output_fails(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_lane", lane_far={"lane_sample": 20.0})
    assert verdict == "FAIL"
    assert row(output, "port_slew")[-1] == "FAIL"
    assert port_row(tmp_path, "imc_lane", "lane_sample")[4] == "FAIL"


def test_flat_timing_false_path_output_is_listed(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_top", top_sdc="sta_top_false_output")
    assert verdict == "PASS", output
    assert "no setup false path in func: 1 ports, acq_data7" in output
    assert "no hold false path in func: 1 ports, acq_data7" in output
    port, transition, setup, hold, result, note = port_row(tmp_path, "imc_top", "acq_data7")
    assert (setup, hold, result) == ("-", "-", "pass")
    assert note == "no setup budget in func (false path), no hold budget in func (false path)"


# An output without a delay, and one with a delay that only an input
# without one drives
@pytest.mark.parametrize("case, port, note", [
    (dict(top_sdc="sta_top_unbudgeted_output"), "acq_data7",
     "no output delay in setup, no output delay in hold"),
    (dict(top="sta_top_unclocked_output"), "acq_data8",
     "no clocked setup path reaches it, no clocked hold path reaches it"),
])
def test_flat_timing_output_without_check_fails(tmp_path, case, port, note):
    verdict, output = run(tmp_path, "flat_timing", "imc_top", **case)
    assert verdict == "FAIL"
    assert row(output, "setup")[-1] == "pass"
    assert row(output, "port_setup")[3] == "1"
    assert row(output, "port_hold")[3] == "1"
    assert row(output, port)[4] == "FAIL"
    assert port_row(tmp_path, "imc_top", port)[5] == note
    assert port_row(tmp_path, "imc_top", "acq_data6")[4] == "pass"


def test_flat_timing_slow_broadcast_fails(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_top", top="sta_top_slow_path")
    assert verdict == "FAIL"
    assert row(output, "setup")[-1] == "FAIL"
    assert int(row(output, "setup")[3]) == 8 * 5


def test_flat_timing_slow_transition_fails(tmp_path):
    # 150 fF on the net from the top's repeater into four partition copies
    verdict, output = run(tmp_path, "flat_timing", "imc_top", heavy={"eb_repeated0": 150.0})
    assert verdict == "FAIL"
    assert row(output, "slew")[-1] == "FAIL"
    assert int(row(output, "slew")[3]) >= 1
    assert float(row(output, "slew")[1]) < 0
    assert row(output, "setup")[-1] == "pass"


def test_flat_timing_exception_matching_nothing_fails(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_top", lane="sta_missing_bus")
    assert verdict == "FAIL"
    assert "'*u_sync_read_gray.stage1*' matches nothing in u_lane0" in output


# ---------------------------------------------------------------------------
# Flat timing in shift
# ---------------------------------------------------------------------------
# The gated cases put a scan register of the partition behind a clock gate
# whose SE pin scan_en drives, as in the design.
GATED_REGISTER = "u_coef.shadow_offset[0]$_DFF_P_"


def gated_case(mode, lane="sta_gated_clock"):
    return dict(lane=lane, lane_sdc="sta_gated_clock", mode=mode)


def flat_report(tmp_path, mode):
    with open(tmp_path / "out" / f"flat_timing_imc_lane_{mode}_slow.rpt") as report:
        return report.read()


def unchecked_endpoints(text):
    """The pins that check_setup lists as unconstrained endpoints."""
    match = re.search(r"unconstrained endpoints?\.\n((?:  \S+\n)*)", text)
    assert match, f"no unconstrained endpoint list in\n{text[:2000]}"
    return match.group(1).split()


def hold_path_slack(text, pin):
    """The slack of the reported hold path that ends at pin, or None."""
    for path in text.split("Startpoint: ")[1:]:
        lines = path.splitlines()
        if "Path Type: min" not in lines:
            continue
        arrival = [line for line in lines if line.endswith("data arrival time")]
        ending = lines[lines.index(arrival[0]) - 1].split()
        if pin in ending:
            slack = [line.split() for line in lines if line.endswith(("slack (MET)", "slack (VIOLATED)"))]
            return float(slack[0][0])
    return None


def test_flat_timing_gated_scan_register_fails_hold_in_shift(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_lane", **gated_case("shift", "sta_gated_scan_hold"))
    assert verdict == "FAIL"
    assert "scan_en case moved to the SE pins of 2 scan flops" in output
    assert row(output, "setup")[-1] == "pass"
    assert row(output, "hold")[3:] == ["1", "FAIL"]
    slack = hold_path_slack(flat_report(tmp_path, "shift"), f"{GATED_REGISTER}/SI")
    assert slack is not None and slack < -50
    assert float(row(output, "hold")[1]) == pytest.approx(slack, abs=0.1)


def test_flat_timing_gated_scan_register_is_timed_in_shift(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_lane", **gated_case("shift"))
    assert verdict == "PASS", output
    assert "endpoints without a timing check: 1" in output
    text = flat_report(tmp_path, "shift")
    assert unchecked_endpoints(text) == ["u_coef.u_offset_gate.u_icg/SE"]
    slack = hold_path_slack(text, f"{GATED_REGISTER}/SI")
    assert slack is not None and slack > 0


# In func the scan input is a false path, so the missing hold buffers
# show in shift alone
@pytest.mark.parametrize("lane", ["sta_gated_clock", "sta_gated_scan_hold"])
def test_flat_timing_gated_case_passes_in_func(tmp_path, lane):
    verdict, output = run(tmp_path, "flat_timing", "imc_lane", **gated_case("func", lane))
    assert verdict == "PASS", output
    assert "scan_en case moved" not in output
    assert unchecked_endpoints(flat_report(tmp_path, "func")) == [f"{GATED_REGISTER}/SI"]


def test_flat_timing_shift_without_scan_flops_fails(tmp_path):
    verdict, output = run(tmp_path, "flat_timing", "imc_lane", mode="shift")
    assert verdict == "FAIL"
    assert "no scan flop in shift" in output


# ---------------------------------------------------------------------------
# Inputs that stop a check
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("check", ["clock_tree", "gray_pointer", "flat_timing"])
def test_missing_parasitics_fail(tmp_path, check):
    verdict, output = run(tmp_path, check, "imc_lane", lane_spef=tmp_path / "none.spef")
    assert verdict == "FAIL"
    assert "none.spef not found" in output


def test_net_without_parasitics_fails(tmp_path):
    verdict, output = run(tmp_path, "clock_tree", "imc_lane", drop=("core_leaf",))
    assert verdict == "FAIL"
    assert "the SPEF misses the nets of core_root/Y" in output
