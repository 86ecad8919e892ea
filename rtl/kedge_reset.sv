// Reset synchronizers and the registered core reset tree.
// Each pin is synchronized in its own domain. The core reset then takes one
// register at the centre and one register per branch, so that the spine units
// and every partition leave reset at the same edge.
module kedge_reset
  import kedge_pkg::*;
(
  input  logic             core_clk,
  input  logic             ref_clk,
  input  logic             core_rst_n,
  input  logic             ref_rst_n,
  output logic             ref_reset_n,
  output logic             ports_open,
  output logic             west_rst_n,
  output logic             centre_rst_n,
  output logic             tick_sync_rst_n,
  output logic             east_rst_n,
  output logic [PARTS-1:0] slot_rst_n,
  output logic [PARTS-1:0] part_rst_n
);

  logic core_sync_n;
  logic trunk_n;

  // pin synchronizers
  kedge_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  kedge_sync u_ref_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (1'b1),
    .q     (ref_reset_n)
  );

  // The port handshakes are gated by the synchronizer, whose reset acts at
  // once, so no port takes a transfer in the cycles before the tree resets.
  assign ports_open = core_sync_n;

  // trunk
  always_ff @(posedge core_clk) begin
    trunk_n <= core_sync_n;
  end

  // branches
  // Synthesis would merge these equal registers into one, which then drives every reset load
  // across the spine, so each is kept as a register of its own and placed by its branch.
  (* keep *)
  always_ff @(posedge core_clk) begin
    west_rst_n <= trunk_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    centre_rst_n <= trunk_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    tick_sync_rst_n <= trunk_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    east_rst_n <= trunk_n;
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_branch
    (* keep *)
    always_ff @(posedge core_clk) begin
      slot_rst_n[p] <= trunk_n;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      part_rst_n[p] <= trunk_n;
    end
  end

endmodule
