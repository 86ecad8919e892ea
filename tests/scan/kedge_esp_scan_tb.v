// Scan shift through every chain of the kedge_esp netlist and its partitions
`timescale 1ns/1ps

module kedge_esp_scan_tb;

  localparam PARTS = 8;
  localparam PART_CHAINS = 4;
  localparam CORE_CHAINS = 40;
  localparam CHAINS = CORE_CHAINS + 1;
  localparam MAX_CYCLES = 8192;

  // Chain 40 is the ref_clk chain on scan_ref_in and scan_ref_out.
  reg core_clk = 1'b0;
  reg ref_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  kedge_esp dut (
    .core_clk     (core_clk),
    .ref_clk      (ref_clk),
    .core_rst_n   (1'b1),
    .ref_rst_n    (1'b1),
    .row0_tvalid  (1'b0),
    .row0_tready  (),
    .row0_tdata   ('0),
    .row0_tuser   ('0),
    .row0_tlast   (1'b0),
    .row1_tvalid  (1'b0),
    .row1_tready  (),
    .row1_tdata   ('0),
    .row1_tuser   ('0),
    .row1_tlast   (1'b0),
    .cr_tvalid    (1'b0),
    .cr_tready    (),
    .cr_tdata     ('0),
    .tx0_tvalid   (),
    .tx0_tready   (1'b0),
    .tx0_tdata    (),
    .tx0_tlast    (),
    .tx1_tvalid   (),
    .tx1_tready   (1'b0),
    .tx1_tdata    (),
    .tx1_tlast    (),
    .scan_en      (scan_en),
    .scan_in      (scan_in[CORE_CHAINS-1:0]),
    .scan_out     (scan_out[CORE_CHAINS-1:0]),
    .scan_ref_in  (scan_in[CORE_CHAINS]),
    .scan_ref_out (scan_out[CORE_CHAINS])
  );

  integer length [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] pattern [0:CHAINS-1];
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
    // Chain lengths from the stitching reports
    cycles = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given)) begin
        $display("no +length%0d given", k);
        $display("SCAN SHIFT FAIL");
        $finish(0);
      end
      if (given < 1) begin
        $display("chain %0d has no flops (+length%0d=%0d)", k, k, given);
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
    // Both clocks pulse together at 10 ns, as in the scan mode's constraints. Each flop
    // inverts, so a chain of odd length returns the pattern inverted.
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
      #5;
      core_clk = 1'b1;
      ref_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      ref_clk = 1'b0;
      if (n % 500 == 499) begin
        $display("cycle %0d of %0d", n + 1, cycles);
        $fflush;
      end
    end

    // Results by chain
    total_errors = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (k < PARTS * PART_CHAINS)
        $write("chain %0d (u_part%0d chain %0d)", k, k / PART_CHAINS, k % PART_CHAINS);
      else if (k < CORE_CHAINS)
        $write("chain %0d (top)", k);
      else
        $write("chain %0d (ref_clk)", k);
      $display(": %0d flops, %0d cycles checked, %0d errors", length[k], checked[k], errors[k]);
      total_errors = total_errors + errors[k];
    end
    if (total_errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL");
    $finish(0);
  end

endmodule
