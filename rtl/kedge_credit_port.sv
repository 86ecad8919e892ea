// Credit-return port: input register and decoder
module kedge_credit_port
  import kedge_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cr_tvalid,
  output logic              cr_tready,
  input  logic [15:0]       cr_tdata,

  output logic              credit_valid,
  output logic [DEST_W-1:0] credit_dest,
  output logic [7:0]        credit_count
);

  logic        open;
  logic        accept;
  logic        beat_valid;
  logic [15:0] beat;
  logic        beat_clk;

  // port opens one cycle after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      cr_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      open <= 1'b1;
      cr_tready <= open;
      beat_valid <= accept;
    end
  end

  assign accept = cr_tvalid & cr_tready;

  kedge_clock_gate u_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= cr_tdata;
  end

  // decoder
  assign credit_valid = beat_valid && beat[7:0] < 8'(DESTS);
  assign credit_dest = beat[DEST_W-1:0];
  assign credit_count = beat[15:8];

endmodule
