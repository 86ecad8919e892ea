"""The neighbours' offsets of the top's functional SDC: the rule that works them out, run in tclsh on
stand-ins for the timer's mean clock arrival, and their substitution into the hand-off copy
(flow/views/sdc_offsets.tcl), each also on a bad input."""

import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SDC = ROOT / "constraints/kedge_esp.func.sdc"
BLOCK = re.compile(r"\nset neighbour_arrival .*? input_offset output_offset\n", re.S)


def offset_block():
    blocks = BLOCK.findall(SDC.read_text())
    assert len(blocks) == 1, f"{len(blocks)} blocks of the neighbours' offsets in {SDC}"
    return blocks[0]


def tclsh(script, folder):
    path = folder / "case.tcl"
    path.write_text(script)
    return subprocess.run(["tclsh", str(path)], cwd=ROOT, capture_output=True, text=True, timeout=60)


def run_rule(folder, settings, means):
    """The SDC's block with its corners set by settings and the mean arrival at each corner (ps)."""
    script = (
        f"set means {{{means}}}\n"
        "proc mean_clock_arrival {clock corner} {\n"
        "    if {$clock ne \"core_clk\"} { error \"mean arrival of $clock\" }\n"
        "    return [dict get $::means $corner]\n"
        "}\n"
        f"{settings}\n"
        f"{offset_block()}"
        "puts [format \"OFFSETS %.1f %.1f\" $input_offset $output_offset]\n")
    return tclsh(script, folder)


@pytest.mark.parametrize("settings,means,expected", [
    # a flow session: both corners, the plan's mean arrival (415 and 264 ps)
    ("set ::timing_corners {SS FF}\nset ::planned_port_offsets 1", "SS 999 FF 999", "OFFSETS 175.0 111.0"),
    # sign-off at one corner, measured
    ("set ::SIGNOFF_CORNER SS", "SS 426.8", "OFFSETS 163.2 163.2"),
    ("set ::SIGNOFF_CORNER FF", "FF 274.1", "OFFSETS 100.9 100.9"),
    # three corners measured: inputs take the largest move, output hold the fastest corner's
    ("set ::timing_corners {SS TT FF}", "SS 426.8 TT 328.6 FF 274.1", "OFFSETS 163.2 100.9"),
    # no built tree yet (a mean of 0): the plan's figure
    ("set ::SIGNOFF_CORNER TT", "TT 0", "OFFSETS 134.0 134.0"),
])
def test_offset_rule(tmp_path, settings, means, expected):
    result = run_rule(tmp_path, settings, means)
    assert result.returncode == 0, result.stdout + result.stderr
    assert expected in result.stdout


def test_offset_rule_fails_on_an_unknown_corner(tmp_path):
    result = run_rule(tmp_path, "set ::timing_corners {SS XX}", "SS 426.8 XX 300")
    assert result.returncode != 0
    assert "OFFSETS" not in result.stdout
    assert "no neighbour clock arrival for corner 'XX'" in result.stderr


def run_substitution(folder, text):
    source = folder / "in.sdc"
    source.write_text(text)
    script = (
        "source flow/views/sdc_offsets.tcl\n"
        f"set channel [open {source}]\n"
        "set text [read $channel]\n"
        "close $channel\n"
        "puts -nonewline [offsets_as_numbers $text 163.2 100.9]\n")
    return tclsh(script, folder)


def test_substitution_keeps_two_numbers(tmp_path):
    result = run_substitution(tmp_path, SDC.read_text())
    assert result.returncode == 0, result.stdout + result.stderr
    text = result.stdout
    assert "\nset input_offset 163.2\nset output_offset 100.9\n" in text
    assert "neighbour_arrival" not in text and "mean_clock_arrival" not in text
    assert "set_input_delay {*}$core_outside -max [expr {625 + $input_offset}] [get_ports {cr_tvalid cr_tdata*}]" in text
    assert "set_output_delay {*}$core_outside -min [expr {-$output_offset}] [get_ports cr_tready]" in text


@pytest.mark.parametrize("case", ["none", "two"])
def test_substitution_fails_without_one_block(tmp_path, case):
    text = SDC.read_text()
    block = offset_block()
    text = text.replace(block, "\n") if case == "none" else text.replace(block, block + block)
    result = run_substitution(tmp_path, text)
    assert result.returncode != 0
    expected = "0 found" if case == "none" else "2 found"
    assert f"the neighbours' offsets are not worked out in one block ({expected})" in result.stderr
