"""The partition check around the cut-out table fails, with a counterexample, on a bad input."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# The counterexamples take two to five minutes, because the miter holds two copies of the
# whole partition but its table, so these run only when KEDGE_FORMAL_SLOW is set.
SLOW = pytest.mark.skipif(not os.environ.get("KEDGE_FORMAL_SLOW"), reason="slow, set KEDGE_FORMAL_SLOW=1")

# bad patch, put into both copies, and the assertion that its counterexample must break
CASES = [
    # The page manager counts allocations by seal_dest, which only seal_push qualifies.
    ("tests/cases/part_alloc_dest_from_seal.patch", r"assert \(g_t_at_cap == m_t_at_cap\)"),
    # The write scheduler loads a bank register without write_valid.
    ("tests/cases/mutant_write_direct_unqualified.patch", r"assert \(g_wd\[b\] == m_wd\[b\]\)"),
]


def run_proof(proof, patch, build):
    return subprocess.run([sys.executable, "tests/formal/run_proof.py", proof, "--task", "bmc",
                           "--patch", patch, "--build", str(build), "--timeout", "900"],
                          cwd=ROOT, capture_output=True, text=True, timeout=1200)


@SLOW
@pytest.mark.parametrize("patch, assertion", CASES)
def test_bad_patch_fails(tmp_path, patch, assertion):
    result = run_proof("outputs_part", patch, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "outputs_part bmc: FAIL" in result.stdout
    assert re.search(assertion, result.stdout), result.stdout


def test_table_must_be_an_instance(tmp_path):
    # The table leaves the model as a black box, so a partition without that instance is
    # refused before any solver runs.
    patch = tmp_path / "no_table.patch"
    source = (ROOT / "rtl" / "kedge_part.sv").read_text().split("\n")
    index = source.index("  kedge_part_table u_table (")
    patch.write_text(f"--- a/rtl/kedge_part.sv\n+++ b/rtl/kedge_part.sv\n@@ -{index + 1},1 +{index + 1},1 @@\n"
                     f"-  kedge_part_table u_table (\n+  kedge_part_table u_rows (\n")
    result = run_proof("outputs_part", str(patch), tmp_path)
    assert result.returncode != 0
    log = re.search(r"formal_model\.py failed, see (\S+)", result.stdout + result.stderr)
    assert log, result.stdout + result.stderr
    assert "no black-box instance u_table" in Path(log.group(1)).read_text()


def test_partition_must_be_loop_free(tmp_path):
    # The cut proof fixes one run of the partition only if the partition has no logic loop.
    result = run_proof("outputs_part", "tests/cases/part_logic_loop.patch", tmp_path)
    assert result.returncode != 0
    log = re.search(r"yosys -q failed, see (\S+loops\.log)", result.stdout + result.stderr)
    assert log, result.stdout + result.stderr
    assert "found logic loop" in Path(log.group(1)).read_text()


def test_miter_must_meet_every_table_pin(tmp_path):
    # The miter's connections to the table's pins are written by hand. A miter that no longer
    # asserts one table input equal between the copies is refused before any solver runs.
    miter = (ROOT / "tests" / "formal" / "miter_compose.sv").read_text()
    line = "    assert (g_t_head_data == m_t_head_data);\n"
    assert line in miter
    bad = tmp_path / "miter_compose.sv"
    bad.write_text(miter.replace(line, ""))
    result = subprocess.run([sys.executable, "tests/formal/run_proof.py", "outputs_part", "--task", "bmc",
                             "--miter", str(bad), "--build", str(tmp_path / "build"), "--timeout", "900"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1200)
    assert result.returncode != 0
    assert "input u_table.head_data is not asserted equal between the copies" in result.stderr, \
        result.stdout + result.stderr


def test_table_clock_must_be_the_partition_clock(tmp_path):
    # The miter gives the table no clock of its own, so the table's clock pin must be the
    # partition's clock port. A table behind a gate of the reset is refused.
    patch = tmp_path / "table_clock.patch"
    source = (ROOT / "rtl" / "kedge_part.sv").read_text().split("\n")
    index = source.index("  kedge_part_table u_table (") + 1
    assert source[index] == "    .clk            (core_clk),"
    patch.write_text(f"--- a/rtl/kedge_part.sv\n+++ b/rtl/kedge_part.sv\n@@ -{index + 1},1 +{index + 1},1 @@\n"
                     f"-{source[index]}\n+    .clk            (core_clk & core_rst_n),\n")
    result = run_proof("outputs_part", str(patch), tmp_path)
    assert result.returncode != 0
    assert "u_table.clk is not the partition's core_clk port" in result.stderr, result.stdout + result.stderr
