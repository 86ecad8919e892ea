"""The flat timing and clock checks pass on a small two-level design and fail on bad inputs."""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat"
TECH_DIR = Path(os.environ.get("TECH_DIR", ROOT / "build" / "tech"))


@pytest.fixture(scope="module")
def tech(tmp_path_factory):
    # The small design holds buffers, inverters, flops, clock gates and a bank only, so the AO and
    # OA libraries, which take most of the reading time, are left out.
    assert (TECH_DIR / "tech.tcl").exists(), f"{TECH_DIR}/tech.tcl is missing (make tech)"
    folder = tmp_path_factory.mktemp("tech")
    (folder / "tech.tcl").write_text(
        f"source {TECH_DIR}/tech.tcl\n"
        "foreach tech_corner $tech_corners {\n"
        "    set tech_libs($tech_corner) [lsearch -all -inline -not -regexp $tech_libs($tech_corner) {_(AO|OA)_}]\n"
        "}\n")
    return folder


def signoff_folder(folder, netlist, spef):
    (folder / "layout").mkdir(parents=True)
    shutil.copy(CASES / netlist, folder / "layout" / "final.v")
    if spef:
        (folder / "parasitics").mkdir()
        shutil.copy(CASES / spef, folder / "parasitics" / "SS.spef")
    return folder


def flat(script, tmp_path, tech, mode="func", top_spef="small_esp.spef", part_spef="small_part.spef",
         part_netlist="small_part.v"):
    report = tmp_path / f"{script}.txt"
    environment = dict(os.environ, TECH_DIR=str(tech), FLAT_TOP="small_esp", FLAT_PART="small_part",
                       FLAT_SDC_DIR=str(CASES), FLAT_MODE=mode, FLAT_CORNER="SS", FLAT_REPORT=str(report),
                       FLAT_TOP_DIR=str(signoff_folder(tmp_path / "top", "small_esp.v", top_spef)),
                       FLAT_PART_DIR=str(signoff_folder(tmp_path / "part", part_netlist, part_spef)))
    command = ["sta", "-no_splash", "-exit", "-threads", "1", f"scripts/flat_{script}.tcl"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment, timeout=120)
    assert report.exists(), result.stdout[-3000:] + result.stderr[-3000:]
    return result, report.read_text()


def failures(report):
    return [line for line in report.splitlines() if line.startswith("FAIL ")]


@pytest.mark.parametrize("mode", ["func", "scan"])
def test_flat_timing_passes(tmp_path, tech, mode):
    result, report = flat("timing", tmp_path, tech, mode)
    assert result.returncode == 0, report
    assert "instances  20 leaf cells, 0 without a Liberty cell" in report
    assert "annotation 0 drivers with loads lack parasitics" in report
    assert "registers  11 clock pins, 0 without their active clock edge" in report
    assert "Startpoint: u_part0/out_reg" in report
    assert report.strip().endswith("FLAT TIMING PASS")


def test_flat_timing_fails_without_the_top_spef(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, top_spef=None)
    assert result.returncode == 1
    assert failures(report) == [f"FAIL {tmp_path}/top/parasitics/SS.spef is missing"], report
    assert report.strip().endswith("FLAT TIMING FAIL")


def test_flat_timing_fails_without_the_partition_spef(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, part_spef=None)
    assert result.returncode == 1
    assert failures(report) == [f"FAIL {tmp_path}/part/parasitics/SS.spef is missing"], report


def test_flat_timing_fails_on_an_unannotated_net(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, part_spef="small_part_unannotated.spef")
    assert result.returncode == 1
    assert failures(report) == ["FAIL 2 nets with loads are not annotated, first u_part0/lane_inv/Y "
                                "(no parasitics, 3 loads), u_part1/lane_inv/Y (no parasitics, 3 loads)"], report


def test_flat_timing_fails_on_a_spef_pin_that_the_netlist_lacks(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, part_spef="small_part_extra_pin.spef")
    assert result.returncode == 1
    found = failures(report)
    assert len(found) == 1 and found[0].startswith("FAIL 4 SPEF lines skipped, first u_part0: Warning"), report
    assert "instance spare_reg:D not found" in found[0]


def test_flat_timing_fails_on_a_cell_that_does_not_link(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, part_netlist="small_part_slvt.v")
    assert result.returncode == 1
    assert failures(report) == ["FAIL small_esp does not link: 2 instances without a Liberty cell, first "
                                "u_part0/lane_inv (INVx1_ASAP7_75t_SL), u_part1/lane_inv (INVx1_ASAP7_75t_SL)"], report


def test_flat_timing_fails_on_negative_setup_slack(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, part_spef="small_part_slow_lane.spef")
    assert result.returncode == 1
    found = failures(report)
    assert len(found) == 1 and found[0].startswith("FAIL setup WNS -"), report
    assert "Endpoint: u_part0/out_reg" in report or "Endpoint: u_part1/out_reg" in report


def test_flat_timing_fails_on_negative_hold_slack(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, top_spef="small_esp_skewed_clock.spef")
    assert result.returncode == 1
    found = failures(report)
    assert len(found) == 1 and found[0].startswith("FAIL hold WNS -"), report
    assert "Endpoint: u_part1/lane_reg" in report


def test_flat_timing_fails_on_registers_without_their_clock_edge(tmp_path, tech):
    result, report = flat("timing", tmp_path, tech, mode="scan_held")
    assert result.returncode == 1
    assert failures(report) == ["FAIL 1 register clock pins see no active clock edge, first "
                                "u_part0/bank_reg/CLK"], report


def test_flat_clock_passes_with_a_clock_slew_limit(tmp_path, tech):
    result, report = flat("clock", tmp_path, tech, "func")
    assert result.returncode == 0, report
    assert "core_clk from core_clk, 10 sinks (2 banks)" in report
    assert "u_part1            62.0 ps to its clock pin, then 54.1 to 91.5 ps, 4 sinks" in report
    assert "ref_clk from ref_clk, 1 sinks (0 banks)" in report
    assert "clock slew       limits core_clk 60 ref_clk 60, 0 pins over" in report
    assert report.strip().endswith("FLAT CLOCK PASS")


def test_flat_clock_passes_and_says_when_no_clock_slew_limit_is_set(tmp_path, tech):
    result, report = flat("clock", tmp_path, tech, "scan")
    assert result.returncode == 0, report
    assert "the SDC sets no clock slew limit" in report
    assert report.strip().endswith("FLAT CLOCK PASS")


def test_flat_clock_fails_on_insertion_over_the_limit(tmp_path, tech):
    result, report = flat("clock", tmp_path, tech, top_spef="small_esp_late_clock.spef")
    assert result.returncode == 1
    found = failures(report)
    insertion = re.match(r"FAIL core_clk insertion ([\d.]+) ps at u_part1/bank_reg/CLK is over 590.0 ps$", found[0])
    assert insertion and float(insertion.group(1)) > 590, report
    assert not any("skew" in line for line in found)
    top_tree = re.search(r"^split +top tree up to ([\d.]+) ps", report, re.MULTILINE)
    assert top_tree and float(top_tree.group(1)) > 590


def test_flat_clock_fails_on_skew_over_the_limit(tmp_path, tech):
    result, report = flat("clock", tmp_path, tech, top_spef="small_esp_skewed_clock.spef")
    assert result.returncode == 1
    found = failures(report)
    skew = re.match(r"FAIL core_clk skew ([\d.]+) ps from row_reg/CLK to u_part1/bank_reg/CLK is over 100.0 ps$", found[0])
    assert skew and float(skew.group(1)) > 100, report
    assert not any("insertion" in line for line in found)


def test_flat_clock_fails_on_clock_slew_over_the_limit(tmp_path, tech):
    result, report = flat("clock", tmp_path, tech, top_spef="small_esp_slow_edge.spef")
    assert result.returncode == 1
    found = failures(report)
    assert len(found) == 1 and found[0].startswith("FAIL clock slew over the limit on 3 pins, worst "), report
    assert {"tx_reg/CLK", "row_reg/CLK", "clkbuf_top/Y"} == set(re.findall(r"(\S+) [\d.]+ ps over 60.0 ps", found[0]))


def test_flat_clock_fails_without_the_top_spef(tmp_path, tech):
    result, report = flat("clock", tmp_path, tech, top_spef=None)
    assert result.returncode == 1
    assert failures(report) == [f"FAIL {tmp_path}/top/parasitics/SS.spef is missing"], report
    assert report.strip().endswith("FLAT CLOCK FAIL")


def test_flat_clock_fails_on_registers_without_their_clock_edge(tmp_path, tech):
    result, report = flat("clock", tmp_path, tech, mode="scan_held")
    assert result.returncode == 1
    assert failures(report) == ["FAIL 1 register clock pins see no active clock edge, first "
                                "u_part0/bank_reg/CLK"], report
