// Transport port: skid FIFO and output register.
// The slots see this port's stop one register later and stop sending one
// cycle after that, so one beat can still arrive after stop is raised. Stop
// is raised at two entries and the FIFO holds three, which also leaves two
// beats to drain while a restart travels back to the slots.
module kedge_tx_port
  import kedge_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // egress bus
  input  logic              bus_valid,
  input  logic              bus_last,
  input  logic [2:0]        bus_part,
  input  logic [DATA_W-1:0] bus_data,
  output logic              stop,

  // transport
  output logic              tx_tvalid,
  input  logic              tx_tready,
  output logic [DATA_W-1:0] tx_tdata,
  output logic              tx_tlast,

  // trailer taken by transport
  output logic              done_valid,
  output logic [2:0]        done_part
);

  localparam int SKID_DEPTH = 3;
  localparam int ENTRY_W = DATA_W + 4;

  logic [ENTRY_W-1:0] skid_entry [SKID_DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [1:0]         fill;
  logic [1:0]         fill_next;
  logic               skid_empty;
  logic               out_free;
  logic               out_load;
  logic               push;
  logic               pop;
  logic [ENTRY_W-1:0] bus_entry;
  logic [ENTRY_W-1:0] out_entry;
  logic [2:0]         tx_part;
  logic               out_clk;

  assign bus_entry = {bus_part, bus_last, bus_data};
  assign skid_empty = fill == 2'd0;
  assign out_free = ~tx_tvalid | tx_tready;
  assign out_load = out_free & (~skid_empty | bus_valid);
  assign pop = out_free & ~skid_empty;
  assign push = bus_valid & (~skid_empty | ~out_free);
  assign fill_next = fill + 2'(push) - 2'(pop);
  assign out_entry = skid_empty ? bus_entry : skid_entry[read_pointer];

  // skid entries
  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    kedge_clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (push && write_pointer == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bus_entry;
    end

    assign skid_entry[e] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 2'd0;
      stop <= 1'b0;
      tx_tvalid <= 1'b0;
      done_valid <= 1'b0;
      done_part <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(SKID_DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(SKID_DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      fill <= fill_next;
      stop <= fill_next >= 2'(SKID_DEPTH - 1);
      tx_tvalid <= out_load | (tx_tvalid & ~tx_tready);
      done_valid <= tx_tvalid & tx_tready & tx_tlast;
      done_part <= tx_part;
    end
  end

  // output register
  kedge_clock_gate u_out_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      tx_tlast <= 1'b0;
      tx_part <= 3'd0;
    end else begin
      tx_tlast <= out_entry[DATA_W];
      tx_part <= out_entry[DATA_W+3 -: 3];
    end
  end

  always_ff @(posedge out_clk) begin
    tx_tdata <= out_entry[DATA_W-1:0];
  end

endmodule
