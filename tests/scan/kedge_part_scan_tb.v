// Scan shift through every chain of the kedge_part netlist
`timescale 1ns/1ps

module kedge_part_scan_tb;

  localparam CHAINS = 4;
  localparam MAX_CYCLES = 8192;

  reg core_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  kedge_part dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .in_valid    (1'b0),
    .in_first    (1'b0),
    .in_last     (1'b0),
    .in_cfg      (1'b0),
    .in_dest     ('0),
    .in_beats    ('0),
    .in_bytes    ('0),
    .in_data     ('0),
    .in_credit   (),
    .head_valid  (),
    .head_busy   (),
    .grant_valid (1'b0),
    .grant_dest  ('0),
    .out_valid   (),
    .out_last    (),
    .out_data    (),
    .out_credit  (1'b0),
    .cfg_tick    (1'b0),
    .cfg_index   ('0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer length [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:MAX_CYCLES-1];
  reg [31:0] state;
  integer cycles;
  integer given;
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer total_errors;
  integer k;
  integer n;
  reg expected;

  initial begin
    // Chain lengths from the stitching report
    cycles = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given)) begin
        $display("no +length%0d given", k);
        $display("SCAN SHIFT FAIL");
        $finish(0);
      end
      length[k] = given;
      if (2 * length[k] + 64 > cycles) cycles = 2 * length[k] + 64;
      checked[k] = 0;
      errors[k] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("chains too long for the bench (%0d cycles)", cycles);
      $display("SCAN SHIFT FAIL");
      $finish(0);
    end

    // Pseudo-random patterns, one seed a chain
    for (k = 0; k < CHAINS; k = k + 1) begin
      state = 32'h9e3779b9 * (k + 1);
      for (n = 0; n < cycles; n = n + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[k][n] = state[0];
      end
    end

    // Shift
    // Each flop inverts, so a chain of odd length returns the pattern inverted.
    for (n = 0; n < cycles; n = n + 1) begin
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (n >= length[k]) begin
          expected = pattern[k][n - length[k]] ^ length[k][0];
          checked[k] = checked[k] + 1;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, n, scan_out[k], expected);
            errors[k] = errors[k] + 1;
          end
        end
        scan_in[k] = pattern[k][n];
      end
      #5 core_clk = 1'b1;
      #5 core_clk = 1'b0;
    end

    total_errors = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      $display("chain %0d: %0d flops, %0d cycles checked, %0d errors", k, length[k], checked[k], errors[k]);
      total_errors = total_errors + errors[k];
    end
    if (total_errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish(0);
  end

endmodule
