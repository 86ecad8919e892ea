"""The formal checks of the mutant survivors fail, with a counterexample, on a bad input."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# The read engine's miter needs about a minute to reach its counterexample, and the
# induction of desc_written a few minutes, so these run only when KEDGE_FORMAL_SLOW is set.
SLOW = pytest.mark.skipif(not os.environ.get("KEDGE_FORMAL_SLOW"), reason="slow, set KEDGE_FORMAL_SLOW=1")

# proof, bad patch, and the assertion that its counterexample must break
CASES = [
    ("part_14", "tests/cases/mutant_part_22.patch", r"assert \(g_seal_push == m_seal_push\)"),
    ("input_rows", "tests/cases/input_dest_unresolved.patch", r"assert \(head_dest == row_dest\)"),
    ("outputs_pages", "tests/cases/mutant_part_102.patch", r"assert \(g_pending_page == m_pending_page\)"),
    ("outputs_write", "tests/cases/mutant_write_direct_unqualified.patch", r"assert \(g_ce\[b\] == m_ce\[b\]\)"),
    ("desc_written", "tests/cases/mutant_table_desc_pre_only.patch", r"assert \(property_ok\)"),
    ("desc_written", "tests/cases/mutant_pages_release_on_alloc.patch", r"assert \(&kept_ok\)"),
    pytest.param("esp_14", "tests/cases/mutant_read_desc_shared.patch", r"assert \(g_\w+ == m_\w+\)",
                 marks=SLOW),
]


def run_proof(proof, patch, build):
    return subprocess.run([sys.executable, "tests/formal/run_proof.py", proof, "--task", "bmc",
                           "--patch", patch, "--build", str(build), "--timeout", "600"],
                          cwd=ROOT, capture_output=True, text=True, timeout=900)


@pytest.mark.parametrize("proof, patch, assertion", CASES)
def test_bad_patch_fails(tmp_path, proof, patch, assertion):
    result = run_proof(proof, patch, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"{proof} bmc: FAIL" in result.stdout
    assert re.search(assertion, result.stdout), result.stdout


def test_shared_logic_must_match(tmp_path):
    # The second copy takes the CRC step from the first, so a patch inside that logic is
    # refused before any solver runs.
    result = run_proof("esp_14", "tests/cases/mutant_read_crc_step.patch", tmp_path)
    assert result.returncode != 0
    assert "the logic of shared net crc_step differs between the copies" in result.stdout + result.stderr


@SLOW
def test_induction_fails_on_bad_patch(tmp_path):
    # With descriptors written only for seals before the row, a page sealed after its row
    # enters the seal queue unwritten, so the induction step of the queue check fails.
    result = subprocess.run([sys.executable, "tests/formal/run_proof.py", "desc_written", "--task", "prove",
                             "--patch", "tests/cases/mutant_table_desc_pre_only.patch", "--checks", "u_queue",
                             "--build", str(tmp_path), "--timeout", "900"],
                            cwd=ROOT, capture_output=True, text=True, timeout=1200)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "desc_written base: PASS" in result.stdout
    assert re.search(r"desc_written prove: FAIL .*induction of \S*u_queue\S* undecided", result.stdout), result.stdout
