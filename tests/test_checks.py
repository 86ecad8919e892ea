"""The project's own checks pass on the design and fail on a bad input."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run(*command):
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def test_vt_mix_passes_rvt_and_lvt():
    result = run(sys.executable, "scripts/vt_mix.py", "tests/cases/vt_mix_clean.v")
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().endswith("VT MIX PASS")


def test_vt_mix_fails_on_slvt():
    result = run(sys.executable, "scripts/vt_mix.py", "tests/cases/vt_mix_slvt.v")
    assert result.returncode == 1
    assert "SLVT instances" in result.stdout


def test_vt_mix_fails_on_missing_file():
    result = run(sys.executable, "scripts/vt_mix.py", "tests/cases/no_such_netlist.v")
    assert result.returncode == 1


def test_xcheck_passes_after_reset():
    result = run("scripts/xcheck.sh", "build/own/xcheck")
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]


def test_xcheck_fails_without_reset():
    result = run("scripts/xcheck.sh", "build/own/xcheck_no_reset", "+no_reset")
    assert result.returncode != 0
    assert "XCHECK FAIL" in result.stdout


def test_latency_within_limits():
    result = run("scripts/latency.sh", "build/own/latency")
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert "LATENCY ingress_to_sram_write" in result.stdout
    assert "LATENCY credit_to_tx" in result.stdout


def test_latency_fails_with_extra_ingress_stages():
    result = run("scripts/latency.sh", "build/own/latency_extra_stage",
                 "tests/cases/latency_extra_stage.patch")
    assert result.returncode != 0
    figures = dict(line.split()[1:3] for line in result.stdout.splitlines()
                   if line.startswith("LATENCY ") and len(line.split()) == 3)
    assert int(figures["ingress_to_sram_write"]) > 8, result.stdout[-2000:]


def floorplan_check(database):
    environment = dict(os.environ, FLOORPLAN_DB=database)
    command = ["openroad", "-exit", "-no_init", "-threads", "2", "scripts/floorplan_check.tcl"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)


def test_floorplan_check_fails_on_moved_bank():
    good = os.environ.get("FLOORPLAN_PART_DB", "build/kedge_part/detail_place.odb")
    bad = "build/own/floorplan/bank_moved.odb"
    made = run("make", "--no-print-directory", bad)
    assert made.returncode == 0, made.stdout[-2000:] + made.stderr[-2000:]

    result = floorplan_check(good)
    assert "PASS banks on the back edge" in result.stdout, result.stdout[-3000:]
    assert "PASS banks in one row" in result.stdout

    result = floorplan_check(bad)
    assert result.returncode == 1
    assert "FAIL banks on the back edge" in result.stdout
    assert "FAIL banks in one row" in result.stdout
    assert result.stdout.strip().endswith("FLOORPLAN FAIL")


def test_floorplan_check_fails_on_missing_database():
    result = floorplan_check("build/own/floorplan/no_such.odb")
    assert result.returncode == 1
    assert "FLOORPLAN FAIL" in result.stdout
