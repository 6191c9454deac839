# ============================================================================
# test_checks.py : the project's check scripts on good and bad inputs
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CASES = ROOT / "tests" / "cases" / "checks"


def run(script, *args, timeout=900):
    command = [sys.executable, str(SCRIPTS / script), *map(str, args)]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=timeout)
    return result.returncode, result.stdout


@pytest.fixture(scope="session")
def cells(tmp_path_factory):
    out = tmp_path_factory.mktemp("cells")
    code, output = run("cell_list.py", "--out", out)
    assert code == 0, output
    return out / "cells.json"


# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

def test_cell_list_follows_the_rule(cells):
    table = json.loads(cells.read_text())["cells"]
    allowed = (cells.parent / "allowed.txt").read_text().split()
    removed = set((cells.parent / "dont_use.txt").read_text().split())
    clock = (cells.parent / "clock_cells.txt").read_text().split()
    assert allowed and removed and clock
    assert not any("xp" in name for name in allowed)
    assert not any(table[name]["vt"] == "SLVT" and table[name]["kind"] in ("flop", "scan_flop", "latch", "clock_gate")
                   for name in allowed)
    assert all(table[name]["vt"] == "LVT" and table[name]["kind"] in ("buffer", "inverter") for name in clock)
    assert {"SDFHx1_ASAP7_75t_SL", "ICGx1_ASAP7_75t_SL", "DLLx1_ASAP7_75t_SL", "NAND2xp5_ASAP7_75t_L"} <= removed
    assert {"SDFHx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L", "DLLx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_R"} <= set(allowed)
    assert "FILLERxp5_ASAP7_75t_L" not in removed


def test_cell_list_small_kit(tmp_path):
    code, output = run("cell_list.py", "--platform", CASES / "kit_good", "--out", tmp_path)
    assert code == 0, output
    assert (tmp_path / "dont_use.txt").read_text().split() == [
        "DFFHQNx1_ASAP7_75t_SL", "NAND2xp5_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_SL"]


@pytest.mark.parametrize("kit, message", [
    ("kit_bad_name", "unexpected cell name pattern"),
    ("kit_no_cells", "no cells found"),
    ("kit_missing", "found only for"),
    ("no_such_kit", "missing platform folder"),
])
def test_cell_list_bad_kit(tmp_path, kit, message):
    code, output = run("cell_list.py", "--platform", CASES / kit, "--out", tmp_path)
    assert code == 2 and message in output, output


# ----------------------------------------------------------------------------
# Netlist reports
# ----------------------------------------------------------------------------

def test_cell_report(cells, tmp_path):
    code, output = run("cell_report.py", CASES / "cells_good.v", "--cells", cells, "--work", tmp_path)
    assert code == 0, output
    code, output = run("cell_report.py", CASES / "cells_bad.v", "--cells", cells, "--work", tmp_path)
    assert code == 1, output
    assert "NAND2xp33_ASAP7_75t_R" in output and "DFFHQNx1_ASAP7_75t_SL" in output
    assert "clock_buffer" in output


def test_vt_mix(cells, tmp_path):
    code, output = run("vt_mix.py", CASES / "cells_good.v", "--cells", cells, "--work", tmp_path)
    assert code == 0, output
    code, output = run("vt_mix.py", CASES / "vt_bad.v", "--cells", cells, "--work", tmp_path)
    assert code == 1 and "SLVT share: 50.0% of 4 cells" in output, output


def test_unreadable_netlist(cells, tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text("module ipr (a);\n  input a;\n  BUFx2_ASAP7_75t_L u (.A(a) .Y(b));\nendmodule\n")
    for script in ("cell_report.py", "vt_mix.py", "scan_chains.py"):
        code, output = run(script, broken, "--cells", cells, "--work", tmp_path)
        assert code == 2 and "ERROR" in output, output
        code, output = run(script, tmp_path / "missing.v", "--cells", cells, "--work", tmp_path)
        assert code == 2 and "missing netlist" in output, output


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def test_scan_chains_good(cells, tmp_path):
    code, output = run("scan_chains.py", CASES / "scan_good.v", "--cells", cells, "--work", tmp_path)
    assert code == 0, output


@pytest.mark.parametrize("case, message", [
    ("scan_bad_sync", "synchronizer flop u_reg_port.u_ack_sync.sync_stage1_reg is on chain 3"),
    ("scan_bad_lockup", "one lockup latch expected"),
    ("scan_bad_gate", "test enable off scan_en"),
    ("scan_bad_length", "differ by more than"),
])
def test_scan_chains_bad(cells, tmp_path, case, message):
    code, output = run("scan_chains.py", CASES / f"{case}.v", "--cells", cells, "--work", tmp_path)
    assert code == 1 and message in output, output


def test_scan_shift(cells, tmp_path):
    code, output = run("scan_shift.py", CASES / "scan_good.v", "--cells", cells, "--work", tmp_path / "good")
    assert code == 0 and "SCAN SHIFT PASS" in output, output
    code, output = run("scan_shift.py", CASES / "scan_bad_gate.v", "--cells", cells, "--work", tmp_path / "bad")
    assert code == 1 and "MISMATCH chain 2" in output, output


# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

def test_four_state(tmp_path):
    code, output = run("four_state.py", "--design", CASES / "four_state_good.json", "--work", tmp_path / "good")
    assert code == 0, output
    code, output = run("four_state.py", "--design", CASES / "four_state_bad.json", "--work", tmp_path / "bad")
    assert code == 1 and "recon_mb_end=x" in output, output


def test_four_state_missing_file(tmp_path):
    listing = tmp_path / "design.json"
    listing.write_text(json.dumps({"top": "ipr", "files": ["rtl/no_such_file.sv"]}))
    code, output = run("four_state.py", "--design", listing, "--work", tmp_path)
    assert code == 2 and "missing RTL file" in output, output


# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

def test_m7_tracks(tmp_path):
    code, output = run("check_m7_tracks.py", CASES / "m7_good.def", "--work", tmp_path)
    assert code == 0, output
    code, output = run("check_m7_tracks.py", CASES / "m7_bad.def", "--work", tmp_path)
    assert code == 1, output
    assert "supply VSS" in output and "signal crossing: via VIA67" in output and "signal on_reserved" in output


def test_m7_tracks_needs_wires(tmp_path):
    code, output = run("check_m7_tracks.py", CASES / "floorplan_bad.def", "--need-wires", "--work", tmp_path)
    assert code == 2 and "no routed signal wire" in output, output


def test_floorplan_bad(cells, tmp_path):
    code, output = run("check_floorplan.py", CASES / "floorplan_bad.def", "--settings", CASES / "setup_bad.tcl",
                       "--cells", cells, "--no-chains", "--work", tmp_path)
    assert code == 1, output
    for item in ("macro_orient", "pin_sides", "settings", "rows", "m7_reserved", "keepouts", "pins_clear"):
        assert f"FAIL  {item}" in output, output
    assert "reg_req under u_ram" in output and "not in a pin channel" in output, output


def test_floorplan_missing_settings(cells, tmp_path):
    code, output = run("check_floorplan.py", CASES / "floorplan_bad.def", "--settings", tmp_path / "none.tcl",
                       "--cells", cells, "--no-chains", "--work", tmp_path)
    assert code == 2 and "missing flow settings" in output, output


def test_clock_report_bad(tmp_path):
    code, output = run("clock_report.py", CASES / "clock_bad.def", "--sdc", CASES / "clock_bad.sdc", "--work", tmp_path)
    assert code == 1, output
    assert "no built tree" in output and "macro clock pins lead" in output


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def check_abstract(lef, tmp_path):
    return run("check_abstract.py", lef, "--def", CASES / "abstract.def", "--work", tmp_path)


def test_abstract(tmp_path):
    code, output = check_abstract(CASES / "abstract_good.lef", tmp_path)
    assert code == 0, output
    code, output = check_abstract(CASES / "abstract_bad_tracks.lef", tmp_path)
    assert code == 1 and "Tracks covered:    11" in output, output
    assert "OBS on M7 0.000 to 2.000 covers the track at x = 0.016" in output


def test_abstract_pins_and_gaps(tmp_path):
    text = (CASES / "abstract_good.lef").read_text()
    text = text.replace("RECT 1.616 0.488 2.000 0.512", "RECT 1.616 0.680 2.000 0.704")
    text = text.replace("    PIN clk\n", "    PIN clock\n").replace("    END clk\n", "    END clock\n")
    text = text.replace("            RECT 0.448 0.000 0.544 1.000 ;\n", "")
    text = text.replace("        LAYER M3 ;\n            RECT 0.000 0.000 2.000 1.000 ;\n", "")
    changed = tmp_path / "changed.lef"
    changed.write_text(text)
    code, output = check_abstract(changed, tmp_path)
    assert code == 1, output
    assert "pin clk is missing from the abstract" in output and "pin clock is not in the layout" in output
    assert "pin y on M4 at 1.616 0.488 2.000 0.512 is not in the abstract" in output
    assert "M7 open from x = 0.352 to 0.640, off the reserved tracks" in output
    assert "no obstruction on M3" in output


@pytest.mark.parametrize("old, new, message", [
    ("SIZE 2.000 BY 1.000 ;", "SIZE 2.000 BY ;", "cannot parse 'SIZE 2.000 BY'"),
    ("    SYMMETRY X ;\n", "    SYMMETRY X ;\n    PROPERTY area 2.0 ;\n", "cannot parse 'PROPERTY area 2.0'"),
    ("RECT 0.200 0.100 1.800 0.300 ;", "RECT 0.200 0.100 1.800 ;", "cannot parse RECT"),
    ("END LIBRARY\n", "", "without END LIBRARY"),
])
def test_abstract_unreadable(tmp_path, old, new, message):
    text = (CASES / "abstract_good.lef").read_text()
    assert old in text
    broken = tmp_path / "broken.lef"
    broken.write_text(text.replace(old, new))
    code, output = check_abstract(broken, tmp_path)
    assert code == 2 and message in output, output


def test_abstract_unreadable_def(tmp_path):
    text = (CASES / "abstract.def").read_text()
    broken = tmp_path / "broken.def"
    broken.write_text(text.replace("+ PLACED ( 1808 500 ) N ;", "+ PLACED ( 1808 500 ) N + VIA VIA45 ( 0 0 ) ;"))
    code, output = run("check_abstract.py", CASES / "abstract_good.lef", "--def", broken, "--work", tmp_path)
    assert code == 2 and "pin y: cannot judge '+ VIA'" in output, output
    broken.write_text(text.replace("END PINS\n", ""))
    code, output = run("check_abstract.py", CASES / "abstract_good.lef", "--def", broken, "--work", tmp_path)
    assert code == 2 and "no complete PINS section" in output, output


# ----------------------------------------------------------------------------
# SPEF copy without edited nets (flow/lib/spef_drop.py)
# ----------------------------------------------------------------------------

SPEF_DROP = ROOT / "flow" / "lib" / "spef_drop.py"


def spef_drop(*args):
    result = subprocess.run([sys.executable, str(SPEF_DROP), *map(str, args)], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    return result.returncode, result.stdout


def test_spef_drop(tmp_path):
    listing = tmp_path / "nets.txt"
    listing.write_text("clknet_0_u.g\\[1\\]\n")
    out = tmp_path / "out.spef"
    code, output = spef_drop(CASES / "spef_small.spef", out, listing)
    assert code == 0, output
    assert "1 nets left out, 1 kept" in output
    text = out.read_text()
    assert "*D_NET *1 " in text and "*D_NET *2 " not in text
    assert text.count("*END") == 1


def test_spef_drop_unknown_net(tmp_path):
    listing = tmp_path / "nets.txt"
    listing.write_text("no_such_net\n")
    code, output = spef_drop(CASES / "spef_small.spef", tmp_path / "out.spef", listing)
    assert code != 0 and "1 nets not in" in output


def test_spef_drop_cut_file(tmp_path):
    cut = tmp_path / "cut.spef"
    text = (CASES / "spef_small.spef").read_text()
    cut.write_text(text[:text.index("*D_NET *2")] + "*D_NET *2 0.0020\n*CONN\n")
    listing = tmp_path / "nets.txt"
    listing.write_text("n_a\n")
    code, output = spef_drop(cut, tmp_path / "out.spef", listing)
    assert code != 0 and "ends inside a net" in output
