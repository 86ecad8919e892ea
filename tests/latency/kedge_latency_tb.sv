// Latency probe of kedge_esp without contention: row beat to SRAM write, credit to txN_tvalid
`timescale 1ns/1ps

module kedge_latency_tb;
  import kedge_pkg::*;

  localparam int INGRESS_LIMIT = 8;
  localparam int CREDIT_LIMIT = 7;
  localparam int WAIT_LIMIT = 64;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  always #0.625 core_clk = ~core_clk;
  always #5 ref_clk = ~ref_clk;

  // ports
  logic [1:0]              row_tvalid = '0;
  logic [1:0]              row_tready;
  logic [1:0][DATA_W-1:0]  row_tdata = '0;
  logic [1:0][USER_W-1:0]  row_tuser = '0;
  logic [1:0]              row_tlast = '0;
  logic                    cr_tvalid = 1'b0;
  logic                    cr_tready;
  logic [31:0]             cr_tdata = '0;
  logic [1:0]              tx_tvalid;
  logic [1:0][DATA_W-1:0]  tx_tdata;
  logic [1:0]              tx_tlast;
  logic [SCAN_W-1:0]       scan_out;
  logic                    scan_ref_out;

  kedge_esp dut (
    .core_clk     (core_clk),
    .ref_clk      (ref_clk),
    .core_rst_n   (core_rst_n),
    .ref_rst_n    (ref_rst_n),
    .row0_tvalid  (row_tvalid[0]),
    .row0_tready  (row_tready[0]),
    .row0_tdata   (row_tdata[0]),
    .row0_tuser   (row_tuser[0]),
    .row0_tlast   (row_tlast[0]),
    .row1_tvalid  (row_tvalid[1]),
    .row1_tready  (row_tready[1]),
    .row1_tdata   (row_tdata[1]),
    .row1_tuser   (row_tuser[1]),
    .row1_tlast   (row_tlast[1]),
    .cr_tvalid    (cr_tvalid),
    .cr_tready    (cr_tready),
    .cr_tdata     (cr_tdata),
    .tx0_tvalid   (tx_tvalid[0]),
    .tx0_tready   (1'b1),
    .tx0_tdata    (tx_tdata[0]),
    .tx0_tlast    (tx_tlast[0]),
    .tx1_tvalid   (tx_tvalid[1]),
    .tx1_tready   (1'b1),
    .tx1_tdata    (tx_tdata[1]),
    .tx1_tlast    (tx_tlast[1]),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .scan_ref_in  (1'b0),
    .scan_ref_out (scan_ref_out)
  );

  // SRAM write pins of every bank
  logic [PARTS-1:0][BANKS-1:0]             bank_write;
  logic [PARTS-1:0][BANKS-1:0][DATA_W-1:0] bank_data;

  `define KEDGE_BANK_PROBE(part) \
    for (genvar b = 0; b < BANKS; b++) begin : g_probe_``part \
      assign bank_write[part][b] = dut.u_part``part.g_bank[b].u_sram.u_macro.ce_in \
                                 & dut.u_part``part.g_bank[b].u_sram.u_macro.we_in; \
      assign bank_data[part][b] = dut.u_part``part.g_bank[b].u_sram.u_macro.wd_in; \
    end

  `KEDGE_BANK_PROBE(0)
  `KEDGE_BANK_PROBE(1)
  `KEDGE_BANK_PROBE(2)
  `KEDGE_BANK_PROBE(3)
  `KEDGE_BANK_PROBE(4)
  `KEDGE_BANK_PROBE(5)
  `KEDGE_BANK_PROBE(6)
  `KEDGE_BANK_PROBE(7)

  // Edge k is the k-th rising edge of core_clk. The bench drives and samples just after each
  // falling edge, so what it sees there is what the next rising edge, edge + 1, captures.
  int edge_count = 0;
  always @(posedge core_clk) edge_count++;

  int failures = 0;

  function automatic int destination_of(logic [63:0] key);
    logic [31:0] crc;
    crc = ~crc32c_next(32'hFFFF_FFFF, {64'd0, key}, 8);
    return int'(crc[6:0]) % DESTS;
  endfunction

  // one beat on a row port; returns the edge that accepts it
  task automatic send_beat(input int port, input logic [DATA_W-1:0] data,
                           input logic [USER_W-1:0] user, output int accepted);
    int waited;
    @(negedge core_clk);
    row_tvalid[port] = 1'b1;
    row_tdata[port] = data;
    row_tuser[port] = user;
    row_tlast[port] = 1'b1;
    waited = 0;
    while (!row_tready[port] && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    accepted = edge_count + 1;
    if (!row_tready[port]) begin
      $display("ERROR row%0d_tready stayed low", port);
      failures++;
      accepted = -1;
    end
    @(negedge core_clk);
    row_tvalid[port] = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // One-beat row with 16 valid bytes into an idle block, then the edge at which its beat is
  // written into a bank of the partition that owns its destination.
  task automatic ingress_latency(input int port, input logic [63:0] key, output int latency);
    logic [DATA_W-1:0] data;
    int dest;
    int accepted;
    int written;
    int waited;
    data = {32'h5EED_0000 | 32'(port), 32'hC0DE_0000 | 32'(key[15:0]), key};
    dest = destination_of(key);
    latency = -1;
    send_beat(port, data, 16'h00F0, accepted);
    if (accepted < 0) return;
    written = -1;
    waited = 0;
    while (written < 0 && waited < WAIT_LIMIT) begin
      for (int p = 0; p < PARTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank_write[p][b] && bank_data[p][b] == data) begin
            if (p != dest / DESTS_PER_PART) begin
              $display("ERROR row%0d beat written in partition %0d, its destination %0d is in partition %0d",
                       port, p, dest, dest / DESTS_PER_PART);
              failures++;
            end
            $display("row%0d: destination %0d, beat accepted at edge %0d, written to u_part%0d bank %0d at edge %0d",
                     port, dest, accepted, p, b, edge_count + 1);
            written = edge_count + 1;
          end
        end
      end
      if (written < 0) begin
        @(negedge core_clk);
        waited++;
      end
    end
    if (written < 0) begin
      $display("ERROR row%0d: no SRAM write of the beat within %0d cycles", port, WAIT_LIMIT);
      failures++;
      return;
    end
    latency = written - accepted;
  endtask

  // Credit for a destination whose page is sealed, then the edge at which a txN_tvalid rises.
  task automatic credit_latency(input int dest, output int latency);
    int accepted;
    int raised;
    int waited;
    latency = -1;
    @(negedge core_clk);
    cr_tvalid = 1'b1;
    cr_tdata = {16'd0, 8'd1, 8'(dest)};
    waited = 0;
    while (!cr_tready && waited < WAIT_LIMIT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!cr_tready) begin
      $display("ERROR cr_tready stayed low");
      failures++;
      return;
    end
    accepted = edge_count + 1;
    @(negedge core_clk);
    cr_tvalid = 1'b0;
    raised = -1;
    waited = 0;
    while (raised < 0 && waited < WAIT_LIMIT) begin
      if (tx_tvalid != 2'b00) begin
        raised = edge_count;
        $display("credit: destination %0d, beat accepted at edge %0d, tx%0d_tvalid high from edge %0d, header %h",
                 dest, accepted, tx_tvalid[1], raised, tx_tdata[tx_tvalid[1]]);
        if (tx_tdata[tx_tvalid[1]][15:0] != 16'(dest)) begin
          $display("ERROR the frame is for destination %0d", tx_tdata[tx_tvalid[1]][15:0]);
          failures++;
        end
      end else begin
        @(negedge core_clk);
        waited++;
      end
    end
    if (raised < 0) begin
      $display("ERROR no txN_tvalid within %0d cycles of the credit", WAIT_LIMIT);
      failures++;
      return;
    end
    latency = raised - accepted;
  endtask

  logic [63:0] row0_key = 64'h0123_4567_89AB_CDEF;
  logic [63:0] row1_key = 64'hFEDC_BA98_7654_3210;
  int row0_latency;
  int row1_latency;
  int ingress_worst;
  int credit_to_tx;
  int unused_accept;

  initial begin
    // reset
    repeat (32) @(negedge core_clk);
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    idle(32);

    // A 16 B threshold seals each one-beat row's page as soon as it is written.
    send_beat(0, {80'd0, 16'd16, 24'd0, OP_THRESHOLD}, 16'h0100, unused_accept);
    idle(40);

    ingress_latency(0, row0_key, row0_latency);
    idle(40);
    ingress_latency(1, row1_key, row1_latency);
    idle(60);

    credit_latency(destination_of(row0_key), credit_to_tx);
    idle(60);

    ingress_worst = (row0_latency < 0 || row1_latency < 0) ? -1
                  : (row0_latency > row1_latency ? row0_latency : row1_latency);
    $display("LATENCY ingress_to_sram_write %0d", ingress_worst);
    $display("LATENCY credit_to_tx %0d", credit_to_tx);
    if (ingress_worst < 0 || ingress_worst > INGRESS_LIMIT) begin
      $display("ERROR ingress to SRAM write over %0d cycles or not seen", INGRESS_LIMIT);
      failures++;
    end
    if (credit_to_tx < 0 || credit_to_tx > CREDIT_LIMIT) begin
      $display("ERROR credit to txN_tvalid over %0d cycles or not seen", CREDIT_LIMIT);
      failures++;
    end
    if (failures != 0) begin
      $display("LATENCY FAIL");
      $fatal(1, "%0d failures", failures);
    end
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #20us;
    $display("LATENCY FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
