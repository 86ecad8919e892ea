// Four-state reset check: every control output is known after reset, with idle inputs
`timescale 1ns/1ps
module kedge_esp_xcheck_tb;
  reg core_clk = 1'b0;
  reg ref_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ref_rst_n = 1'b1;
  reg no_reset;
  integer cycle;
  integer errors = 0;

  wire row0_tready;
  wire row1_tready;
  wire cr_tready;
  wire tx0_tvalid;
  wire tx1_tvalid;
  wire tx0_tlast;
  wire tx1_tlast;
  wire [127:0] tx0_tdata;
  wire [127:0] tx1_tdata;
  wire [39:0] scan_out;
  wire scan_ref_out;

  always #0.625 core_clk = ~core_clk;
  always #5 ref_clk = ~ref_clk;

  kedge_esp dut (
    .core_clk(core_clk), .ref_clk(ref_clk), .core_rst_n(core_rst_n), .ref_rst_n(ref_rst_n),
    .row0_tvalid(1'b0), .row0_tready(row0_tready), .row0_tdata(128'd0), .row0_tuser(16'd0), .row0_tlast(1'b0),
    .row1_tvalid(1'b0), .row1_tready(row1_tready), .row1_tdata(128'd0), .row1_tuser(16'd0), .row1_tlast(1'b0),
    .cr_tvalid(1'b0), .cr_tready(cr_tready), .cr_tdata(32'd0),
    .tx0_tvalid(tx0_tvalid), .tx0_tready(1'b1), .tx0_tdata(tx0_tdata), .tx0_tlast(tx0_tlast),
    .tx1_tvalid(tx1_tvalid), .tx1_tready(1'b1), .tx1_tdata(tx1_tdata), .tx1_tlast(tx1_tlast),
    .scan_en(1'b0), .scan_in(40'd0), .scan_out(scan_out), .scan_ref_in(1'b0), .scan_ref_out(scan_ref_out)
  );

  // control outputs, top and every partition
  wire [8:0] top_controls = {row0_tready, row1_tready, cr_tready, tx0_tvalid, tx1_tvalid, tx0_tlast, tx1_tlast, scan_ref_out, ^scan_out};
  wire [7:0] part_controls = {
    ^{dut.u_part0.in_credit, dut.u_part0.head_valid, dut.u_part0.head_busy, dut.u_part0.out_valid, dut.u_part0.out_last},
    ^{dut.u_part1.in_credit, dut.u_part1.head_valid, dut.u_part1.head_busy, dut.u_part1.out_valid, dut.u_part1.out_last},
    ^{dut.u_part2.in_credit, dut.u_part2.head_valid, dut.u_part2.head_busy, dut.u_part2.out_valid, dut.u_part2.out_last},
    ^{dut.u_part3.in_credit, dut.u_part3.head_valid, dut.u_part3.head_busy, dut.u_part3.out_valid, dut.u_part3.out_last},
    ^{dut.u_part4.in_credit, dut.u_part4.head_valid, dut.u_part4.head_busy, dut.u_part4.out_valid, dut.u_part4.out_last},
    ^{dut.u_part5.in_credit, dut.u_part5.head_valid, dut.u_part5.head_busy, dut.u_part5.out_valid, dut.u_part5.out_last},
    ^{dut.u_part6.in_credit, dut.u_part6.head_valid, dut.u_part6.head_busy, dut.u_part6.out_valid, dut.u_part6.out_last},
    ^{dut.u_part7.in_credit, dut.u_part7.head_valid, dut.u_part7.head_busy, dut.u_part7.out_valid, dut.u_part7.out_last}};

  initial begin
    no_reset = $test$plusargs("no_reset");

    // resets at their minimum lengths
    repeat (2) @(posedge core_clk);
    if (!no_reset) begin
      core_rst_n = 1'b0;
      ref_rst_n = 1'b0;
    end
    repeat (4) @(posedge ref_clk);
    repeat (16) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;

    // control outputs must be known from the first cycle after the release
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.3;
      if (^top_controls === 1'bx || ^part_controls === 1'bx) begin
        if (errors < 5)
          $display("XCHECK unknown control output at cycle %0d after reset: top %b partitions %b", cycle, top_controls, part_controls);
        errors = errors + 1;
      end
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end
endmodule
