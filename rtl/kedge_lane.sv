// Row arbiter and credit counter of one partition lane.
// A lane is held by one ingress port from the first beat of a row to its last
// beat, and a new row may take it in the next cycle. When both ports start a
// row in the same cycle the favoured port wins and the other one is favoured
// next. A beat is granted only while the lane holds a credit.
module kedge_lane
  import kedge_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [1:0] request,
  input  logic [1:0] last,
  input  logic       credit_return,
  output logic [1:0] grant
);

  localparam int CREDIT_W = $clog2(LANE_FIFO_DEPTH + 1);

  logic                held;
  logic                held_port;
  logic                favoured;
  logic                winner;
  logic [CREDIT_W-1:0] credits;
  logic                has_credit;

  assign has_credit = credits != '0;

  always_comb begin
    if (held) begin
      winner = held_port;
    end else if (request[0] & request[1]) begin
      winner = favoured;
    end else begin
      winner = request[1];
    end
  end

  assign grant[0] = has_credit & ~winner & request[0];
  assign grant[1] = has_credit & winner & request[1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_port <= 1'b0;
      favoured <= 1'b0;
      credits <= CREDIT_W'(LANE_FIFO_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(credit_return) - CREDIT_W'(|grant);
      if (|grant) begin
        held <= ~last[winner];
        held_port <= winner;
        if (!held) begin
          favoured <= ~winner;
        end
      end
    end
  end

endmodule
