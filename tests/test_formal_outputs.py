"""The partition's side of the interface rules fails, with a counterexample, on a bad input."""

import importlib.util
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

# The read engine's counterexample needs a whole frame, 19 steps of the partition, and
# takes about 5 minutes, so it runs only when KEDGE_FORMAL_SLOW is set.
SLOW = pytest.mark.skipif(not os.environ.get("KEDGE_FORMAL_SLOW"), reason="slow, set KEDGE_FORMAL_SLOW=1")

# bad patch, and the condition in spine_check of the rule that its counterexample must break
CASES = [
    # The input stage leaves reset with a lane credit set.
    ("tests/cases/input_credit_from_reset.patch", "if (rules_in_credit) begin"),
    # The read engine leaves reset busy.
    ("tests/cases/read_busy_from_reset.patch", "if (rules_head_busy && !busy_before) begin"),
    # The page manager takes the head of the list that grant_local names without a grant.
    ("tests/cases/pages_take_without_grant.patch", "if ((head_before & ~rules_head_valid) != 12'd0) begin"),
    # The read engine leaves reset with 7 slot credits and sends a seventh beat.
    pytest.param("tests/cases/read_credit_extra.patch", "if (rules_out_valid) begin", marks=SLOW),
]


def run_proof(patch, build):
    return subprocess.run([sys.executable, "tests/formal/run_proof.py", "part_outputs", "--task", "bmc",
                           "--patch", patch, "--build", str(build), "--timeout", "1800"],
                          cwd=ROOT, capture_output=True, text=True, timeout=2400)


def load_run_proof():
    spec = importlib.util.spec_from_file_location("run_proof", ROOT / "tests" / "formal" / "run_proof.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def rule_line(tmp_path, condition):
    # line of the assertion under this condition in the rules that run_proof.py writes
    target = tmp_path / "outputs_rules.vh"
    load_run_proof().assert_outputs(str(ROOT / "tests" / "formal" / "miter_spine.sv"), str(target))
    lines = target.read_text().split("\n")
    index = [line.strip() for line in lines].index(condition)
    assert lines[index + 1].strip().startswith("assert (")
    return index + 2


@pytest.mark.parametrize("patch, condition", CASES)
def test_bad_patch_fails(tmp_path, patch, condition):
    line = rule_line(tmp_path, condition)
    result = run_proof(patch, tmp_path / "build")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "part_outputs bmc: FAIL" in result.stdout
    assert re.search(rf"outputs_rules\.vh:{line} assert \(", result.stdout), result.stdout


def test_rules_are_the_spine_proof_text(tmp_path):
    # The proof asserts what spine_check assumes, line for line, so the two proofs meet on
    # one text.
    source = ROOT / "tests" / "formal" / "miter_spine.sv"
    target = tmp_path / "outputs_rules.vh"
    load_run_proof().assert_outputs(str(source), str(target))
    rules = target.read_text()
    check = source.read_text().split("module spine_check")[1]
    assumed = re.findall(r"^\s*assume \((.*)\);$", check, re.M)
    asserted = re.findall(r"^\s*assert \((.*)\);$", rules, re.M)
    assert len(assumed) == 4
    assert asserted == assumed
    assert "head_before <= rst_n ? rules_head_valid : 12'd0;" in rules
    assert "assign" not in rules


def test_spine_check_without_rules_is_refused(tmp_path):
    # A spine_check that no longer assumes anything of the partition leaves nothing to
    # prove, which must stop the run.
    text = (ROOT / "tests" / "formal" / "miter_spine.sv").read_text()
    head, check = text.split("module spine_check")
    bad = tmp_path / "miter_spine.sv"
    bad.write_text(head + "module spine_check" + re.sub(r"^\s*assume \(.*\);\n", "", check, flags=re.M))
    with pytest.raises(SystemExit, match="has no assumption to assert"):
        load_run_proof().assert_outputs(str(bad), str(tmp_path / "outputs_rules.vh"))


def test_list_bound_is_asserted_by_desc_written():
    # The induction takes the bound on every sealed list from desc_written, so that proof
    # must still assert the same bound, on the same probe and with the same cap.
    ours = (ROOT / "tests" / "formal" / "part_outputs.sv").read_text()
    theirs = (ROOT / "tests" / "formal" / "written_part.sv").read_text()
    bound = "list_count[5*d +: 5] <= PAGE_CAP"
    assert f"`CAP_RULE ({bound});" in ours
    assert re.search(r"assign cap_ok\[d\] = .*\(" + re.escape(bound) + r"\)", theirs)
    assert "written_check #(.N(D)) u_cap (.clk (clk), .started (started), .ok (cap_ok));" in theirs
    for text in (ours, theirs):
        assert re.search(r"localparam PAGE_CAP = 21;", text)
    proofs = load_run_proof().PROOFS
    assert proofs["desc_written"]["expect"] == "pass"
    assert "u_pages.list_count" in proofs["desc_written"]["probes"]
    assert "u_pages.list_count" in proofs["part_outputs"]["probes"]
