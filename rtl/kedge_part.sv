module kedge_part
  import kedge_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // lane from the ingress crossbar
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic                      in_cfg,
  input  logic [LOCAL_W-1:0]        in_dest,
  input  logic [3:0]                in_beats,
  input  logic [3:0]                in_bytes,
  input  logic [DATA_W-1:0]         in_data,
  output logic                      in_credit,

  // seal arbiter
  output logic [DESTS_PER_PART-1:0] head_valid,
  output logic                      head_busy,
  input  logic                      grant_valid,
  input  logic [LOCAL_W-1:0]        grant_dest,

  // egress slot
  output logic                      out_valid,
  output logic                      out_last,
  output logic [DATA_W-1:0]         out_data,
  input  logic                      out_credit,

  // tick and identity
  input  logic                      cfg_tick,
  input  logic [2:0]                cfg_index,

  // scan
  input  logic                      scan_en,
  input  logic [PART_CHAINS-1:0]    scan_in,
  output logic [PART_CHAINS-1:0]    scan_out
);

endmodule
