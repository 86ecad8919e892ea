"""The hand-off view checks pass on matching views and fail on bad ones."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/views"


def check_views(*views, netlist=CASES / "ports.v"):
    command = [sys.executable, "flow/views/check_views.py", "--design", "kedge_part", "--netlist", str(netlist)]
    return subprocess.run(command + [str(part) for part in views], cwd=ROOT, capture_output=True, text=True)


def test_matching_views_pass():
    result = check_views("--liberty", CASES / "good.lib", "--lef", CASES / "good.lef", "--die", 10, 5)
    assert result.returncode == 0, result.stdout
    assert "PASS Liberty" in result.stdout
    assert "PASS LEF" in result.stdout
    assert result.stdout.strip().endswith("VIEWS PASS")


def test_liberty_without_a_port_fails():
    result = check_views("--liberty", CASES / "missing_port.lib")
    assert result.returncode == 1
    assert "1 netlist ports missing (out_valid)" in result.stdout
    assert result.stdout.strip().endswith("VIEWS FAIL")


def test_lef_of_another_size_fails():
    result = check_views("--lef", CASES / "wrong_size.lef", "--die", 10, 5)
    assert result.returncode == 1
    assert "SIZE 10 BY 5.4 against a die of 10 x 5 um" in result.stdout


def test_lef_without_a_pin_fails(tmp_path):
    text = (CASES / "good.lef").read_text()
    start = text.index("  PIN in_dest[2]")
    end = text.index("END in_dest[2]\n") + len("END in_dest[2]\n")
    lef = tmp_path / "no_pin.lef"
    lef.write_text(text[:start] + text[end:])
    result = check_views("--lef", lef, "--die", 10, 5)
    assert result.returncode == 1
    assert "1 netlist ports missing (in_dest[2])" in result.stdout


def test_truncated_liberty_fails(tmp_path):
    text = (CASES / "good.lib").read_text()
    liberty = tmp_path / "truncated.lib"
    liberty.write_text(text[: text.index('    bus("in_dest")')])
    result = check_views("--liberty", liberty)
    assert result.returncode == 1
    assert "ends inside" in result.stdout


def test_missing_view_fails():
    result = check_views("--liberty", CASES / "no_such.lib")
    assert result.returncode == 1
    assert "VIEWS FAIL" in result.stdout


def test_missing_netlist_fails():
    result = check_views("--liberty", CASES / "good.lib", netlist=CASES / "no_such.v")
    assert result.returncode == 1
    assert "FAIL netlist" in result.stdout


@pytest.fixture(scope="module")
def tech_dir(tmp_path_factory):
    folder = tmp_path_factory.mktemp("tech")
    made = subprocess.run(["tclsh", "flow/tech/build_tech.tcl", str(folder)], cwd=ROOT, capture_output=True, text=True)
    assert made.returncode == 0, made.stdout + made.stderr
    return folder


def sdc_check(tech_dir, sdc):
    environment = dict(os.environ, TECH_DIR=str(tech_dir), VIEW_DESIGN="kedge_part",
                       VIEW_NETLIST=str(CASES / "ports.v"), VIEW_CHECK_SDC=str(sdc))
    command = ["openroad", "-exit", "-no_init", "-threads", "2", "flow/views/sdc_check.tcl"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=environment)


def test_sdc_reads_on_its_netlist(tech_dir):
    result = sdc_check(tech_dir, CASES / "good.sdc")
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert "SDC PASS" in result.stdout


def test_sdc_with_a_register_of_another_layout_fails(tech_dir):
    result = sdc_check(tech_dir, CASES / "stale_register.sdc")
    assert result.returncode != 0
    assert "STA-0363" in result.stdout + result.stderr
    assert "SDC PASS" not in result.stdout
