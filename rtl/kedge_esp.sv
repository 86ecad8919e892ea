module kedge_esp
  import kedge_pkg::*;
(
  input  logic               core_clk,
  input  logic               ref_clk,
  input  logic               core_rst_n,
  input  logic               ref_rst_n,

  // ingress row ports
  input  logic               row0_tvalid,
  output logic               row0_tready,
  input  logic [DATA_W-1:0]  row0_tdata,
  input  logic [USER_W-1:0]  row0_tuser,
  input  logic               row0_tlast,
  input  logic               row1_tvalid,
  output logic               row1_tready,
  input  logic [DATA_W-1:0]  row1_tdata,
  input  logic [USER_W-1:0]  row1_tuser,
  input  logic               row1_tlast,

  // credit return
  input  logic               cr_tvalid,
  output logic               cr_tready,
  input  logic [31:0]        cr_tdata,

  // transport
  output logic               tx0_tvalid,
  input  logic               tx0_tready,
  output logic [DATA_W-1:0]  tx0_tdata,
  output logic               tx0_tlast,
  output logic               tx1_tvalid,
  input  logic               tx1_tready,
  output logic [DATA_W-1:0]  tx1_tdata,
  output logic               tx1_tlast,

  // scan
  input  logic               scan_en,
  input  logic [SCAN_W-1:0]  scan_in,
  output logic [SCAN_W-1:0]  scan_out,
  input  logic               scan_ref_in,
  output logic               scan_ref_out
);

endmodule
