"""A proof's induction leaves out the power-up state, so run_proof.py checks one step more."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "formal"))

import run_proof  # noqa: E402

# A register that powers up at 3, passes 2 in the first step and then stays at 1 or 0. The
# assertion is gated by !$initstate as in the miters, so the induction of depth 1 passes
# although step 1 breaks it.
DESIGN = """module t(input clk);
  reg [1:0] x = 2'd{start};
  always @(posedge clk) x <= (x == 2'd3) ? 2'd2 : ((x == 2'd0) ? 2'd0 : 2'd1);
  wire started = !$initstate;
  always @* if (started) assert (x <= 2'd1);
endmodule
"""

SBY = """[tasks]
bmc
prove

[options]
bmc: mode bmc
bmc: depth 4
prove: mode prove
prove: depth 1

[engines]
smtbmc yices

[script]
read_verilog -sv -formal t.sv
prep -top t

[files]
t.sv
"""


@pytest.mark.parametrize("start, verdict", [(3, "FAIL"), (1, "PASS")])
def test_step_after_the_base_case(tmp_path, start, verdict):
    (tmp_path / "t.sv").write_text(DESIGN.format(start=start))
    (tmp_path / "t.sby").write_text(SBY)
    result, detail, log = run_proof.run_sby(str(tmp_path), "t.sby", "prove", 300)
    assert result == verdict, (detail, Path(log).read_text()[-2000:])
    if verdict == "FAIL":
        assert "bounded check of 2 steps" in detail
        # the induction alone passes, which is the gap
        assert "DONE (PASS" in (tmp_path / "sby.log").read_text()
