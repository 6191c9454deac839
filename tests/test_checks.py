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
    for item in ("macro_orient", "pin_sides", "settings", "rows", "m7_reserved", "keepouts"):
        assert f"FAIL  {item}" in output, output


def test_floorplan_missing_settings(cells, tmp_path):
    code, output = run("check_floorplan.py", CASES / "floorplan_bad.def", "--settings", tmp_path / "none.tcl",
                       "--cells", cells, "--no-chains", "--work", tmp_path)
    assert code == 2 and "missing flow settings" in output, output


def test_clock_report_bad(tmp_path):
    code, output = run("clock_report.py", CASES / "clock_bad.def", "--sdc", CASES / "clock_bad.sdc", "--work", tmp_path)
    assert code == 1, output
    assert "no built tree" in output and "macro clock pins lead" in output
