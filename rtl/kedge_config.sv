// Configuration decoder for the command beats of row0.
// A command is decoded in the cycle its beat moves into the row pipeline and
// registered, so a map write reaches the map at the next edge. Threshold and
// timeout commands are not handled here: they go to the partitions as
// settings beats through the lanes.
module kedge_config
  import kedge_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              command_valid,
  input  logic [7:0]        command_opcode,
  input  logic [6:0]        command_index,
  input  logic [15:0]       command_value,

  output logic              map_write,
  output logic [6:0]        map_index,
  output logic [DEST_W-1:0] map_entry,
  output logic              prescaler_write,
  output logic [15:0]       prescaler_value
);

  localparam int LANE_W = DEST_W - LOCAL_W;

  logic [7:0]        opcode;
  logic [15:0]       value;
  logic              in_range;
  logic [LANE_W-1:0] lane;
  logic [DEST_W-1:0] lane_base;
  logic              gated_clk;

  assign opcode = command_opcode;
  assign value = command_value;
  assign in_range = value < 16'(DESTS);

  // split the global destination into lane and local number
  always_comb begin
    lane = '0;
    lane_base = '0;
    for (int k = 1; k < PARTS; k++) begin
      if (value[DEST_W-1:0] >= DEST_W'(k * DESTS_PER_PART)) begin
        lane = LANE_W'(k);
        lane_base = DEST_W'(k * DESTS_PER_PART);
      end
    end
  end

  // decoded command
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      map_write <= 1'b0;
      prescaler_write <= 1'b0;
    end else begin
      map_write <= command_valid && opcode == OP_MAP && in_range;
      prescaler_write <= command_valid && opcode == OP_PRESCALER;
    end
  end

  kedge_clock_gate u_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (command_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    map_index <= command_index;
    map_entry <= {lane, LOCAL_W'(value[DEST_W-1:0] - lane_base)};
    prescaler_value <= value;
  end

endmodule
