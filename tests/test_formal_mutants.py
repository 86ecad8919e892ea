"""The formal checks of the mutant survivors fail, with a counterexample, on a bad input."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# proof, bad patch, and the assertion that its counterexample must break
CASES = [
    ("part_14", "tests/cases/mutant_part_22.patch", r"assert \(g_seal_push == m_seal_push\)"),
    ("input_rows", "tests/cases/input_dest_unresolved.patch", r"assert \(head_dest == row_dest\)"),
]


@pytest.mark.parametrize("proof, patch, assertion", CASES)
def test_bad_patch_fails(tmp_path, proof, patch, assertion):
    result = subprocess.run([sys.executable, "tests/formal/run_proof.py", proof, "--task", "bmc",
                             "--patch", patch, "--build", str(tmp_path), "--timeout", "600"],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"{proof} bmc: FAIL" in result.stdout
    assert re.search(assertion, result.stdout), result.stdout
