// Rows at the FIFO head of the partition input stage, from well-formed rows on the lane
`include "proof.vh"

module rows_input (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         in_valid,
  input         in_first,
  input         in_last,
  input         in_cfg,
  input  [3:0]  in_dest,
  input  [3:0]  in_beats,
  input  [3:0]  in_bytes,
  input  [127:0] in_data,
  input         pop
);

  localparam D = 12;
  localparam DEPTH = 8;
  localparam STORE = DEPTH - 1;
  localparam ENTRY_W = 148;

  wire          in_credit;
  wire          head_valid;
  wire          head_first;
  wire          head_last;
  wire          head_cfg;
  wire [3:0]    head_dest;
  wire [3:0]    head_beats;
  wire [8:0]    head_row_bytes;
  wire [127:0]  head_data;
  wire [`STATE_W-1:0] state;
  wire [`POWER_UP_W-1:0] power_up;

  // probes for the invariants
  wire                     head_full;
  wire [ENTRY_W-1:0]       head_q;
  wire [STORE*ENTRY_W-1:0] entries;
  wire [2:0]               read_ptr;
  wire [2:0]               write_ptr;
  wire [3:0]               stored;
  wire                     lane_valid;
  wire                     lane_first;
  wire [ENTRY_W-1:0]       lane_entry;
  wire [3:0]               lane_row_dest;

  gold_input dut (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_valid (in_valid), .in_first (in_first), .in_last (in_last), .in_cfg (in_cfg),
    .in_dest (in_dest), .in_beats (in_beats), .in_bytes (in_bytes), .in_data (in_data),
    .in_credit (in_credit), .pop (pop),
    .head_valid (head_valid), .head_first (head_first), .head_last (head_last),
    .head_cfg (head_cfg), .head_dest (head_dest), .head_beats (head_beats),
    .head_row_bytes (head_row_bytes), .head_data (head_data),
`ifdef INDUCTION
    .probe_head_full (head_full), .probe_head_q (head_q), .probe_entries (entries),
    .probe_read_ptr (read_ptr), .probe_write_ptr (write_ptr), .probe_stored (stored),
    .probe_lane_valid (lane_valid), .probe_lane_first (lane_first),
    .probe_lane_entry (lane_entry), .probe_lane_row_dest (lane_row_dest),
`endif
    .formal_state (state), .formal_power_up (power_up)
  );

  wire started = !$initstate;

  initial begin
    assume (!rst_n);
  end

  always @* begin
    assume (!scan_en);
  end

  // lane: rows of their declared length, no beat in reset, at most DEPTH beats uncredited
  reg       lane_on = 1'b0;
  reg [3:0] lane_dest;
  reg [3:0] lane_left;
  reg [3:0] lane_owed = 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_on <= 1'b0;
      lane_owed <= 4'd0;
    end else begin
      lane_owed <= lane_owed + {3'b000, in_valid} - {3'b000, in_credit};
      if (in_valid && !in_cfg) begin
        if (in_first) begin
          lane_on <= !in_last;
          lane_dest <= in_dest;
          lane_left <= in_beats;
        end else begin
          lane_left <= lane_left - 4'd1;
          if (in_last) begin
            lane_on <= 1'b0;
          end
        end
      end
    end
  end

  // The spine may still send a beat that it registered as the reset was asserted, so
  // nothing is assumed of the lane in reset.
  always @* begin
    if (rst_n && in_valid) begin
      assume (lane_owed < DEPTH);
      if (in_cfg) begin
        assume (!lane_on);
      end else if (in_first) begin
        assume (!lane_on);
        assume (in_dest < D);
        assume (in_last == (in_beats == 4'd0));
      end else begin
        assume (lane_on);
        assume (in_last == (lane_left == 4'd1));
      end
    end
  end

  // the table pops only a beat that it sees
  always @* begin
    if (pop) begin
      assume (head_valid);
    end
  end

  // rules for the FIFO head that the table proofs assume
`define HEAD_POP pop
`define HEAD_RULE if (started) assert
`include "head_rows.vh"

`ifdef INDUCTION
  // The beats held in the stage, oldest first (head, store, lane register), continue the
  // rows at the head and end in the state of the lane.
  integer i;
  reg                walk_ok;
  reg                walk_on;
  reg [3:0]          walk_dest;
  reg [3:0]          walk_left;
  reg                held;
  reg [ENTRY_W-1:0]  beat;
  reg                beat_first;
  reg                beat_last;
  reg                beat_cfg;
  reg [3:0]          beat_dest;
  reg [3:0]          beat_beats;
  reg [8:0]          beat_row_bytes;

  always @* begin
    walk_ok = 1'b1;
    walk_on = row_on;
    walk_dest = row_dest;
    walk_left = row_left;
    for (i = 0; i <= STORE + 1; i = i + 1) begin
      if (i == 0) begin
        held = head_full;
        beat = head_q;
      end else if (i <= STORE) begin
        held = (i <= stored);
        beat = entries[ENTRY_W*((read_ptr + i - 1) % STORE) +: ENTRY_W];
      end else begin
        held = lane_valid;
        beat = lane_entry;
      end
      {beat_first, beat_last, beat_cfg, beat_dest, beat_beats, beat_row_bytes} = beat[ENTRY_W-1 -: 20];
      if (held) begin
        if (beat_cfg) begin
          walk_ok = walk_ok && !walk_on;
        end else if (beat_first) begin
          walk_ok = walk_ok && !walk_on && (beat_dest < D) && (beat_last == (beat_beats == 4'd0))
                    && (((beat_row_bytes - 9'd1) >> 4) == {5'd0, beat_beats});
          walk_on = !beat_last;
          walk_dest = beat_dest;
          walk_left = beat_beats;
        end else begin
          walk_ok = walk_ok && walk_on && (beat_dest == walk_dest) && (beat_last == (walk_left == 4'd1));
          walk_left = walk_left - 4'd1;
          if (beat_last) begin
            walk_on = 1'b0;
          end
        end
      end
    end
  end

  always @* begin
    if (started) begin
      assert (read_ptr < STORE);
      assert (write_ptr < STORE);
      assert (stored <= STORE);
      assert ((read_ptr + stored) % STORE == write_ptr);
      assert (head_full || (stored == 4'd0));
      assert (lane_owed <= DEPTH);
      assert (lane_owed == lane_valid + head_full + stored + in_credit);
      assert (walk_ok);
      assert (walk_on == lane_on);
      if (lane_on) begin
        assert (walk_dest == lane_dest);
        assert (walk_left == lane_left);
        if (!(lane_valid && lane_first)) begin
          assert (lane_row_dest == lane_dest);
        end
      end
      if (row_on) begin
        assert (row_left != 4'd0);
      end
    end
  end
`endif

endmodule
