# ---------------------------------------------------------------------------
# test_handoff_sdc.py
# Stand-alone SDC writer and its read-back check, small netlist
# ---------------------------------------------------------------------------
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess

import pytest

from test_sta_checks import LIBRARY_DIR, write_spef

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
NETLIST = os.path.join(CASES, "sta_lane", "imc_lane.v")
COMMITTED_SDC = os.path.join(CASES, "sta_lane", "imc_lane.sdc")
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


def liberty(corner):
    """LVT buffers and flops of the kit at slow, typical or fast."""
    kit_corner = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
    files = []
    for part in ("INVBUF", "SEQ"):
        found = sorted(glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{part}_LVT_{kit_corner}_nldm_*")))
        assert found, f"no {part} Liberty at {kit_corner} under {LIBRARY_DIR}"
        files.append(found[0])
    return " ".join(files)


def reference(tmp, spef, mode, corner):
    """Worst setup and hold in ns of the committed SDC, read as sign-off reads it."""
    environment = dict(os.environ, REFERENCE_LIBERTY=liberty(corner), REFERENCE_NETLIST=NETLIST,
                       REFERENCE_LEVEL="imc_lane", REFERENCE_SPEF=str(spef), REFERENCE_SDC=COMMITTED_SDC,
                       SIGNOFF_MODE=mode, REFERENCE_TIMING=str(tmp / "timing" / mode / SIGNOFF_CORNERS[corner]))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                             os.path.join(ROOT, "tests", "handoff_reference.tcl")],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=120)
    found = re.search(r"^REFERENCE (\S+) (\S+)$", result.stdout, re.M)
    assert found, result.stdout + result.stderr
    return float(found.group(1)) * 1e9, float(found.group(2)) * 1e9


@pytest.fixture(scope="module")
def handoff(tmp_path_factory):
    """A hand-off folder of the small partition with its stand-alone SDC
    files, and a sign-off report made of the committed SDC's figures."""
    tmp = tmp_path_factory.mktemp("handoff")
    folder = tmp / "imc_lane"
    folder.mkdir()
    shutil.copy(NETLIST, folder / "imc_lane.v")
    spef = write_spef([NETLIST], "imc_lane", folder / "imc_lane.spef")
    environment = dict(os.environ, STANDALONE_NETLIST=NETLIST, STANDALONE_SPEF=str(spef),
                       STANDALONE_SDC=COMMITTED_SDC, STANDALONE_WORK=str(tmp / "work"),
                       **{f"STANDALONE_LIBERTY_{corner}": liberty(corner) for corner in ("slow", "typical", "fast")})
    result = subprocess.run(["bash", os.path.join(ROOT, "constraints", "standalone.sh"), "imc_lane", str(folder)],
                            env=environment, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr

    figures = {}
    for mode in ("func", "shift"):
        for corner, label in SIGNOFF_CORNERS.items():
            setup, hold = reference(tmp, spef, mode, corner)
            figures[f"setup_slack_{mode}_{label}_ns"] = setup
            figures[f"hold_slack_{mode}_{label}_ns"] = hold
    inputs = {path: hashlib.sha256(open(path, "rb").read()).hexdigest() for path in (NETLIST, COMMITTED_SDC)}
    with open(tmp / "report.json", "w") as report:
        json.dump({"figures": figures, "inputs": inputs}, report)
    return tmp


def check(handoff, folder=None, report=None):
    environment = dict(os.environ, CHECK_HANDOFF=str(folder or handoff / "imc_lane"),
                       CHECK_SIGNOFF_REPORT=str(report or handoff / "report.json"),
                       CHECK_SIGNOFF_TIMING=str(handoff / "timing"),
                       CHECK_OUT=str(handoff / "out"), CHECK_TIMEOUT="120",
                       CHECK_LIBERTY_slow=liberty("slow"), CHECK_LIBERTY_fast=liberty("fast"))
    result = subprocess.run(["bash", os.path.join(ROOT, "checks", "handoff_sdc.sh"), "imc_lane"],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    lines = result.stdout.strip().splitlines()
    assert lines and lines[-1] in ("HANDOFF_SDC PASS", "HANDOFF_SDC FAIL"), result.stdout + result.stderr
    verdict = lines[-1].split()[-1]
    assert (result.returncode == 0) == (verdict == "PASS"), result.stdout
    return verdict, result.stdout


def group_row(output, mode, corner, check, group):
    """The row of one path group in the summary of a mode and corner."""
    table = output.split("path group against sign-off's lists")[1].split(f"\n{mode} {corner}\n")[1]
    for line in table.splitlines():
        if not line.startswith("  "):
            break
        if line.split()[:2] == [check, group]:
            return line.split()[1:]
    raise AssertionError(f"no row {check} {group} for {mode} {corner} in\n{output}")


def broken(handoff, case, tmp_path):
    """A copy of the hand-off folder with the case's sed recipe applied."""
    folder = tmp_path / case / "imc_lane"
    shutil.copytree(handoff / "imc_lane", folder)
    for recipe in glob.glob(os.path.join(CASES, case, "*.sed")):
        target = folder / (os.path.basename(recipe)[:-4] + ".sdc")
        before = target.read_text()
        subprocess.run(["sed", "-i", "-f", recipe, str(target)], check=True)
        assert target.read_text() != before, f"{recipe} changed nothing"
    return folder


def write_top(tmp_path, measured, mode):
    """The committed top SDC written out by step write from made-up
    measurements, a list of corner and file."""
    out = tmp_path / f"imc_top_{mode}.sdc"
    environment = dict(os.environ, STANDALONE_STEP="write", SIGNOFF_MODE=mode,
                       STANDALONE_SDC=os.path.join(ROOT, "constraints", "imc_top.sdc"),
                       STANDALONE_SDC_NAME="constraints/imc_top.sdc", STANDALONE_MEASURED=" ".join(measured),
                       STANDALONE_OUT=str(out), STANDALONE_TITLE="Top level constraints",
                       STANDALONE_PROVENANCE="commit test")
    result = subprocess.run(["tclsh", os.path.join(ROOT, "constraints", "standalone.tcl")],
                            env=environment, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------
@pytest.mark.parametrize("mode", ["func", "shift"])
def test_written_file_stands_alone(handoff, mode):
    text = (handoff / "imc_lane" / f"imc_lane_{mode}.sdc").read_text()
    commands = [line for line in text.splitlines() if line and not line.startswith("#")]
    for line in commands:
        assert not re.search(r"\b(source|at_mean_arrival|env)\b|\$", re.sub(r"\{[^}]*\}", "", line)), line
    assert text.splitlines()[1] == f"# imc_lane_{mode}.sdc"
    assert "set_propagated_clock [all_clocks]" in commands


def test_written_file_keeps_comments_and_exceptions(handoff):
    text = (handoff / "imc_lane" / "imc_lane_func.sdc").read_text()
    assert "# Gray pointer crossings\nset_max_delay 800" in text
    assert len(re.findall(r"^set_false_path -hold ", text, re.M)) == 2
    assert "[get_cells *u_sync_write_gray.stage1*]" in text


def test_reference_pins_are_literal(handoff):
    text = (handoff / "imc_lane" / "imc_lane_func.sdc").read_text()
    pins = set(re.findall(r"-reference_pin \[get_pins \{?(.+?)\}?\] ", text))
    assert len(pins) == 2
    for pin in pins:
        row = re.search(rf"^#   \w+_clk +{re.escape(pin)} +([\d.]+) +([\d.]+) +([\d.]+)$", text, re.M)
        assert row, f"no arrival figures of {pin}"
        slow, typical, fast = (float(value) for value in row.groups())
        assert slow > typical > fast > 0


@pytest.mark.parametrize("mode", ["func", "shift"])
def test_writer_evaluates_the_top_constraints(tmp_path, mode):
    """The committed top SDC written out with made-up reference pins: every
    lane's loop unrolled, quoted bus patterns kept, the mode's branches, and
    the lane clocks, which reach no register of the top, without a pin."""
    measured = []
    for corner, latency in (("slow", 400.0), ("typical", 300.0), ("fast", 250.0)):
        path = tmp_path / f"{corner}.txt"
        path.write_text("".join(f"reference {clock} u_{clock}_reg/CLK {latency} 100\n"
                                f"register {clock} u_{clock}_reg/CLK {latency} {latency - 10} {latency + 10}\n" for clock in ("core_clk", "hclk"))
                        + "".join(f"unreferenced rx{lane}_clk\n" for lane in range(8)))
        measured += [corner, str(path)]
    out = write_top(tmp_path, measured, mode)
    commands = [line.split()[0] for line in out.read_text().splitlines() if line and not line.startswith("#")]
    assert all(command.startswith(("set_", "create_")) for command in commands), sorted(set(commands))
    text = out.read_text()
    for lane in range(8):
        assert (f"set_input_delay -clock rx{lane}_clk -max {800 if mode == 'func' else 4000} "
                f"[get_ports {{rx{lane}_data[*] rx{lane}_marker rx{lane}_valid}}]") in text
    assert text.count("create_clock ") == 10
    assert text.count("-reference_pin [get_pins u_core_clk_reg/CLK]") == 40
    assert "rx0_clk, rx1_clk" in text and "reach no register of this level" in text
    assert ("set_case_analysis 1 [get_ports {core_rst_n hresetn rx*_rst_n}]" in text) == (mode == "shift")
    assert ("set_false_path -from [get_ports {scan_in[*]}]" in text) == (mode == "func")
    assert "FLOW_SCAN_FREE" not in text and "With the test controls free" not in text


def test_writer_matches_early_and_late_arrival(tmp_path):
    """Corners that chose apart: u_d lies nearest every choice in midpoint
    but 5 ps off in early and late arrival, u_c within 1 ps of both, so the
    file takes u_c and lists its offsets at FF."""
    windows = {"u_a": {"slow": (380, 420), "typical": (285, 315), "fast": (238, 264)},
               "u_b": {"slow": (378, 424), "typical": (284, 316), "fast": (235, 265)},
               "u_c": {"slow": (380.5, 420.5), "typical": (285, 315), "fast": (236, 264.4)},
               "u_d": {"slow": (375, 425.2), "typical": (280, 320), "fast": (240, 260.2)}}
    measured = []
    for corner, chosen in (("slow", "u_a"), ("typical", "u_a"), ("fast", "u_b")):
        early, late = windows[chosen][corner]
        rows = [f"reference core_clk {chosen}/CLK {(early + late) / 2} 4\n"]
        for register, by_corner in windows.items():
            early, late = by_corner[corner]
            rows.append(f"register core_clk {register}/CLK {(early + late) / 2} {early} {late}\n")
        rows.append(f"reference hclk u_h/CLK 200.0 1\nregister hclk u_h/CLK 200.0 190.0 210.0\n")
        rows += [f"unreferenced rx{lane}_clk\n" for lane in range(8)]
        path = tmp_path / f"{corner}.txt"
        path.write_text("".join(rows))
        measured += [corner, str(path)]
    out = write_top(tmp_path, measured, "func")
    text = out.read_text()
    assert "-reference_pin [get_pins u_c/CLK]" in text
    assert "u_d/CLK" not in text
    assert re.search(r"^#   core_clk +FF +u_b/CLK +\+1\.00 +-0\.60$", text, re.M), text


def test_writer_refuses_a_file_that_times_apart(handoff, tmp_path):
    folder = broken(handoff, "handoff_sdc_no_budget", tmp_path)
    environment = dict(os.environ, STANDALONE_STEP="verify", SIGNOFF_MODE="func", STANDALONE_CORNER="slow",
                       STANDALONE_LIBERTY=liberty("slow"), STANDALONE_NETLIST=NETLIST, STANDALONE_LEVEL="imc_lane",
                       STANDALONE_SPEF=str(handoff / "imc_lane" / "imc_lane.spef"), STANDALONE_SDC=COMMITTED_SDC,
                       STANDALONE_OUT=str(folder / "imc_lane_func.sdc"),
                       STANDALONE_ENDPOINTS=str(handoff / "work" / "func_slow.endpoints"),
                       STANDALONE_MEASURED=" ".join(f"{corner} {handoff / 'work' / f'func_{corner}.txt'}"
                                                    for corner in ("slow", "typical", "fast")))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "constraints", "standalone.tcl")],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=120)
    assert "standalone.tcl: verified" not in result.stdout
    assert "does not time setup as the committed one does" in result.stdout + result.stderr
    assert re.search(r"slow +setup +22 endpoints, 5 untimed, 0 more, 0 moved", result.stdout)


# ---------------------------------------------------------------------------
# Read-back check
# ---------------------------------------------------------------------------
def test_check_passes_on_written_files(handoff):
    verdict, output = check(handoff)
    assert verdict == "PASS", output
    rows = [line.split() for line in output.splitlines() if line.startswith("imc_lane ")]
    assert len(rows) == 8
    assert all(row[-1] == "pass" and abs(float(row[6])) <= 0.1 for row in rows)


def test_check_fails_without_a_clock(handoff, tmp_path):
    verdict, output = check(handoff, broken(handoff, "handoff_sdc_no_clock", tmp_path))
    assert verdict == "FAIL"
    assert "func slow: failed" in output and "func fast: failed" in output
    assert "read_sdc:" in output
    assert "shift slow: failed" not in output


def test_check_fails_without_a_budget(handoff, tmp_path):
    verdict, output = check(handoff, broken(handoff, "handoff_sdc_no_budget", tmp_path))
    assert verdict == "FAIL"
    rows = [line.split() for line in output.splitlines() if line.startswith("imc_lane ")]
    setup = {row[2]: row for row in rows if row[1] == "func" and row[3] == "setup"}
    # At SS the worst setup path is an output, so only the path group's
    # list shows the inputs that lost their budget
    assert setup["SS"][-1] == "pass" and setup["FF"][-1] == "FAIL"
    for corner in ("slow", "fast"):
        assert group_row(output, "func", corner, "setup", "core_clk")[1:3] == ["2", "5"]
        assert group_row(output, "func", corner, "setup", "core_clk")[-1] == "FAIL"
    assert all(row[-1] == "pass" for row in rows if row[1] == "shift" or row[3] == "hold")


def test_check_fails_on_a_missing_figure(handoff, tmp_path):
    with open(handoff / "report.json") as report:
        signoff = json.load(report)
    del signoff["figures"]["hold_slack_shift_FF_ns"]
    partial = tmp_path / "partial.json"
    partial.write_text(json.dumps(signoff))
    verdict, output = check(handoff, report=partial)
    assert verdict == "FAIL"
    assert "no figure hold_slack_shift_FF_ns" in output


def test_check_fails_on_another_database(handoff, tmp_path):
    with open(handoff / "report.json") as report:
        signoff = json.load(report)
    signoff["inputs"][NETLIST] = "0" * 64
    other = tmp_path / "other.json"
    other.write_text(json.dumps(signoff))
    verdict, output = check(handoff, report=other)
    assert verdict == "FAIL"
    assert f"sign-off judged another {NETLIST}" in output
