"""The Vt mix of a GDS counts each level's own references and fails on SLVT."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


@pytest.fixture(scope="module")
def layouts(tmp_path_factory):
    folder = tmp_path_factory.mktemp("vt_gds")
    made = subprocess.run([sys.executable, "tests/cases/vt_gds/make_gds.py", str(folder)],
                          cwd=ROOT, capture_output=True, text=True)
    assert made.returncode == 0, made.stdout + made.stderr
    return folder


def vt_mix(*arguments):
    command = [sys.executable, "scripts/vt_mix.py"] + [str(argument) for argument in arguments]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def counts(stdout, label):
    match = re.search(r"^\s+cell " + re.escape(label) + r"((?:\s+\d+(?=\s|$))+)", stdout, re.M)
    assert match, stdout
    return [int(number) for number in match.group(1).split()]


def test_clean_layout_passes(layouts):
    result = vt_mix(layouts / "clean.gds")
    assert result.returncode == 0, result.stdout
    assert counts(result.stdout, "kedge_esp") == [3, 2, 0, 2]
    assert counts(result.stdout, "kedge_esp, fill and tap") == [4, 2, 0]
    assert counts(result.stdout, "kedge_part") == [2, 3, 0, 1]
    assert counts(result.stdout, "kedge_part, fill and tap") == [0, 1, 0]
    assert "cell kedge_esp also holds 2 kedge_part, and 5 vias" in result.stdout
    assert "cell kedge_part also holds 1 fakeram_256x128, and 3 vias" in result.stdout
    assert result.stdout.strip().endswith("VT MIX PASS")


def test_netlist_and_layout_in_one_report(layouts):
    result = vt_mix("--top", "kedge_esp", "tests/cases/vt_mix_clean.v", layouts / "clean.gds")
    assert result.returncode == 0, result.stdout
    assert "tests/cases/vt_mix_clean.v" in result.stdout
    assert counts(result.stdout, "kedge_part") == [2, 3, 0, 1]


def test_slvt_inside_the_partition_fails(layouts):
    result = vt_mix("--top", "kedge_esp", layouts / "slvt.gds")
    assert result.returncode == 1
    assert counts(result.stdout, "kedge_esp") == [3, 2, 0, 2]
    assert counts(result.stdout, "kedge_part") == [2, 3, 1, 1]
    assert "slvt.gds, cell kedge_part: 1 SLVT references (INVx2_ASAP7_75t_SL)" in result.stdout
    assert result.stdout.strip().endswith("VT MIX FAIL")


def test_slvt_fill_fails(layouts):
    result = vt_mix(layouts / "slvt_fill.gds")
    assert result.returncode == 1
    assert "slvt_fill.gds, cell kedge_esp: 1 SLVT references (FILLER_ASAP7_75t_SL)" in result.stdout


def test_cell_of_another_flavour_fails(layouts):
    result = vt_mix(layouts / "foreign.gds")
    assert result.returncode == 1
    assert "cell kedge_part: cells neither RVT nor LVT (INVx1_ASAP7_75t_SRAM)" in result.stdout


def test_missing_top_cell_fails(layouts):
    for top, message in (("kedge_top", "no cell kedge_top"), ("kedge_part", "kedge_part is not a top cell")):
        result = vt_mix("--top", top, layouts / "clean.gds")
        assert result.returncode == 1
        assert message in result.stdout


def test_two_top_cells_fail_unless_named(layouts):
    result = vt_mix(layouts / "two_tops.gds")
    assert result.returncode == 1
    assert "2 top cells" in result.stdout
    assert vt_mix("--top", "kedge_esp", layouts / "two_tops.gds").returncode == 0


def test_unreadable_gds_fails(layouts, tmp_path):
    data = (layouts / "clean.gds").read_bytes()
    truncated = tmp_path / "truncated.gds"
    truncated.write_bytes(data[: len(data) // 2])
    text = tmp_path / "text.gds"
    text.write_text("kedge_esp\n")
    for path in (truncated, text, tmp_path / "missing.gds"):
        result = vt_mix("--top", "kedge_esp", path)
        assert result.returncode == 1, result.stdout
        assert f"FAIL {path}:" in result.stdout
        assert result.stdout.strip().endswith("VT MIX FAIL")
