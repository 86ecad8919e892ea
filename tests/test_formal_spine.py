"""The spine's side of the partition interface fails, with a counterexample, on a bad input."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# Each counterexample takes about a minute, so these run only when KEDGE_FORMAL_SLOW is set.
SLOW = pytest.mark.skipif(not os.environ.get("KEDGE_FORMAL_SLOW"), reason="slow, set KEDGE_FORMAL_SLOW=1")

# bad patch of the spine, and the rule that its counterexample must break
CASES = [
    # The arbiter grants a partition again before its head_busy has risen and fallen.
    ("tests/cases/spine_regrant_before_busy.patch", r"assert \(!rules_head_busy && !busy_before && !grant_open\);"),
    # A slot returns the trailer's credit a second time.
    ("tests/cases/spine_trailer_credit_twice.patch", r"assert \(slot_held != 4'd0\);"),
]


def run_proof(patch=None, miter=None, build=None):
    command = [sys.executable, "tests/formal/run_proof.py", "spine_rules", "--task", "bmc",
               "--build", str(build), "--timeout", "900"]
    command += ["--patch", str(patch)] if patch else []
    command += ["--miter", str(miter)] if miter else []
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)


@SLOW
@pytest.mark.parametrize("patch, assertion", CASES)
def test_bad_patch_fails(tmp_path, patch, assertion):
    result = run_proof(patch=patch, build=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "spine_rules bmc: FAIL" in result.stdout
    assert re.search(assertion + r" at u_part\d", result.stdout), result.stdout


def test_partitions_must_be_instances(tmp_path):
    # Every partition leaves the model as a black box, so a top without one of the
    # instances is refused before any solver runs.
    patch = tmp_path / "no_part.patch"
    source = (ROOT / "rtl" / "kedge_esp.sv").read_text().split("\n")
    index = source.index("  kedge_part u_part3 (")
    patch.write_text(f"--- a/rtl/kedge_esp.sv\n+++ b/rtl/kedge_esp.sv\n@@ -{index + 1},1 +{index + 1},1 @@\n"
                     f"-  kedge_part u_part3 (\n+  kedge_part u_lane3 (\n")
    result = run_proof(patch=patch, build=tmp_path)
    assert result.returncode != 0
    assert "no instance u_part3 in kedge_esp" in result.stderr, result.stdout + result.stderr


@pytest.mark.parametrize("text, message", [
    ("    .u_part``p``_in_credit (in_credit[p]), \\\n", "u_part0.in_credit is not connected in the miter"),
    ("`PART_PINS(4), ", "the miter does not connect u_part4"),
])
def test_miter_must_meet_every_partition_pin(tmp_path, text, message):
    # The miter's connections to the partitions are written by hand. A miter that leaves a
    # partition pin or a whole partition out is refused before any solver runs.
    miter = (ROOT / "tests" / "formal" / "miter_spine.sv").read_text()
    assert miter.count(text) == 1
    bad = tmp_path / "miter_spine.sv"
    bad.write_text(miter.replace(text, ""))
    result = run_proof(miter=bad, build=tmp_path / "build")
    assert result.returncode != 0
    assert message in result.stderr, result.stdout + result.stderr
