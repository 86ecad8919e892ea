"""The ECO stages' guards: the footprint guard passes threshold-voltage swaps and fails on any change of a
footprint, and the clock gate ECO's guard passes a swapped clock gate and fails on any other swap."""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
NETLIST = ROOT / "tests/cases/flat/small_part.v"

# Each case edits the database between the guard's snapshot and its check.
EDITS = {
    "unchanged": "",
    "vt_swap": 'swap lane_inv INVx1_ASAP7_75t_L\n',
    "moved": 'set inst [$block findInst lane_inv]\n'
             'lassign [$inst getLocation] x y\n'
             '$inst setLocation [expr {$x + 54}] $y\n',
    "resized": 'swap lane_inv INVx2_ASAP7_75t_R\n',
    "added": 'odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] extra_inv\n',
}


# The small netlist in a session of its own, with the ECO guards sourced and a swap procedure,
# then the given lines
SESSION = (
    "source flow/common/session.tcl\n"
    "foreach lef $tech_lefs { read_lef $lef }\n"
    f"read_verilog {NETLIST}\n"
    "link_design small_part\n"
    "set block [ord::get_db_block]\n"
    "source flow/kedge_esp/eco_checks.tcl\n"
    "source flow/kedge_esp/eco_skew_checks.tcl\n"
    "proc swap {name master} {\n"
    "    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]\n"
    "}\n")


def run_session(tech_dir, folder, lines):
    folder.mkdir()
    script = folder / "session.tcl"
    script.write_text(SESSION + lines)
    environment = dict(os.environ, TECH_DIR=str(tech_dir))
    command = ["openroad", "-exit", "-no_init", "-threads", "2", str(script)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=600)


def run_guard(tech_dir, folder, edit):
    return run_session(tech_dir, folder,
        "set x 0\n"
        "foreach inst [$block getInsts] {\n"
        "    $inst setLocation $x 0\n"
        "    $inst setPlacementStatus PLACED\n"
        "    incr x 5000\n"
        "}\n"
        "set before [footprint_state]\n"
        f"{edit}"
        "check_footprints_kept $before\n"
        "puts \"GUARD PASS\"\n")


@pytest.mark.parametrize("case", ["unchanged", "vt_swap"])
def test_guard_passes_without_a_new_footprint(tech_dir, tmp_path, case):
    result = run_guard(tech_dir, tmp_path / case, EDITS[case])
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert "GUARD PASS" in result.stdout


@pytest.mark.parametrize("case,message", [
    ("moved", "the ECO moved or resized lane_inv"),
    ("resized", "the ECO moved or resized lane_inv"),
    ("added", "the ECO changed the number of instances"),
])
def test_guard_fails_on_a_new_footprint(tech_dir, tmp_path, case, message):
    result = run_guard(tech_dir, tmp_path / case, EDITS[case])
    assert result.returncode != 0
    assert "GUARD PASS" not in result.stdout
    assert message in result.stdout + result.stderr


# The clock gate ECO's guard (flow/kedge_esp/eco_skew_checks.tcl) after one swap
GATE_EDITS = {
    "gate_swap": "swap bank_gate ICGx4_ASAP7_75t_L\n",
    "other_swap": "swap bank_gate ICGx4_ASAP7_75t_L\nswap lane_inv INVx1_ASAP7_75t_L\n",
}


def run_gate_guard(tech_dir, folder, edit):
    return run_session(tech_dir, folder,
        "set before [master_state]\n"
        f"{edit}"
        "puts \"GATE GUARD PASS [check_only_gates_swapped $before]\"\n")


def test_gate_guard_passes_a_clock_gate_swap(tech_dir, tmp_path):
    result = run_gate_guard(tech_dir, tmp_path / "gate_swap", GATE_EDITS["gate_swap"])
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert "GATE GUARD PASS {bank_gate ICGx4_ASAP7_75t_L}" in result.stdout


def test_gate_guard_fails_on_another_swap(tech_dir, tmp_path):
    result = run_gate_guard(tech_dir, tmp_path / "other_swap", GATE_EDITS["other_swap"])
    assert result.returncode != 0
    assert "GATE GUARD PASS" not in result.stdout
    assert "lane_inv became INVx1_ASAP7_75t_L, which is no clock gate" in result.stdout + result.stderr
