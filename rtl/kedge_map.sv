// Destination map: 128 entries in flops, one write port and two read ports.
// An entry holds the global destination split into its lane (partition) and
// its local number, so that no division by D sits on the hash path. Read
// port 0 sees a write one cycle early, which keeps map writes in order with
// the data rows of row0.
module kedge_map
  import kedge_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic [6:0]             write_index,
  input  logic [DEST_W-1:0]      write_entry,

  input  logic [6:0]             read0_index,
  output logic [DEST_W-1:0]      read0_entry,
  input  logic [6:0]             read1_index,
  output logic [DEST_W-1:0]      read1_entry
);

  localparam int LANE_W = DEST_W - LOCAL_W;

  logic [DEST_W-1:0] entry [MAP_ENTRIES];

  // entries
  for (genvar i = 0; i < MAP_ENTRIES; i++) begin : g_entry
    localparam int GLOBAL = i % DESTS;
    localparam logic [LANE_W-1:0] RESET_LANE = LANE_W'(GLOBAL / DESTS_PER_PART);
    localparam logic [LOCAL_W-1:0] RESET_LOCAL = LOCAL_W'(GLOBAL % DESTS_PER_PART);

    logic              gated_clk;
    logic [DEST_W-1:0] value;

    kedge_clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (write_valid && write_index == 7'(i)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= {RESET_LANE, RESET_LOCAL};
      end else begin
        value <= write_entry;
      end
    end

    assign entry[i] = value;
  end

  // read ports
  assign read0_entry = (write_valid && write_index == read0_index) ? write_entry : entry[read0_index];
  assign read1_entry = entry[read1_index];

endmodule
