// Spine side of the partition interface, checked at the pins of all eight partitions
`include "proof.vh"

module miter_spine (
  input                clk,
  input                core_rst_n,
  input                row0_tvalid,
  input  [127:0]       row0_tdata,
  input  [15:0]        row0_tuser,
  input                row0_tlast,
  input                row1_tvalid,
  input  [127:0]       row1_tdata,
  input  [15:0]        row1_tuser,
  input                row1_tlast,
  input                cr_tvalid,
  input  [31:0]        cr_tdata,
  input                tx0_tready,
  input                tx1_tready,
  input                scan_en,
  input  [39:0]        scan_in,
  input                scan_ref_in,
  input                toggle,

  // partition outputs
  input  [7:0]         in_credit,
  input  [7:0][11:0]   head_valid,
  input  [7:0]         head_busy,
  input  [7:0]         out_valid,
  input  [7:0]         out_last,
  input  [7:0][127:0]  out_data,
  input  [7:0][3:0]    part_scan_out
);

  // partition inputs
  wire [7:0]           part_rst_n;
  wire [7:0]           in_valid;
  wire [7:0]           in_first;
  wire [7:0]           in_last;
  wire [7:0]           in_cfg;
  wire [7:0][3:0]      in_dest;
  wire [7:0][3:0]      in_beats;
  wire [7:0][3:0]      in_bytes;
  wire [7:0][127:0]    in_data;
  wire [7:0]           grant_valid;
  wire [7:0][3:0]      grant_dest;
  wire [7:0]           out_credit;
  wire [7:0]           cfg_tick;
  wire [7:0][2:0]      cfg_index;
  wire [7:0]           part_scan_en;
  wire [7:0][3:0]      part_scan_in;

  // top outputs
  wire                 row0_tready;
  wire                 row1_tready;
  wire                 cr_tready;
  wire                 tx0_tvalid;
  wire [127:0]         tx0_tdata;
  wire                 tx0_tlast;
  wire                 tx1_tvalid;
  wire [127:0]         tx1_tdata;
  wire                 tx1_tlast;
  wire [39:0]          scan_out;
  wire                 scan_ref_out;

`define PART_PINS(p) \
    .u_part``p``_core_clk (), .u_part``p``_core_rst_n (part_rst_n[p]), \
    .u_part``p``_in_valid (in_valid[p]), .u_part``p``_in_first (in_first[p]), \
    .u_part``p``_in_last (in_last[p]), .u_part``p``_in_cfg (in_cfg[p]), \
    .u_part``p``_in_dest (in_dest[p]), .u_part``p``_in_beats (in_beats[p]), \
    .u_part``p``_in_bytes (in_bytes[p]), .u_part``p``_in_data (in_data[p]), \
    .u_part``p``_in_credit (in_credit[p]), \
    .u_part``p``_head_valid (head_valid[p]), .u_part``p``_head_busy (head_busy[p]), \
    .u_part``p``_grant_valid (grant_valid[p]), .u_part``p``_grant_dest (grant_dest[p]), \
    .u_part``p``_out_valid (out_valid[p]), .u_part``p``_out_last (out_last[p]), \
    .u_part``p``_out_data (out_data[p]), .u_part``p``_out_credit (out_credit[p]), \
    .u_part``p``_cfg_tick (cfg_tick[p]), .u_part``p``_cfg_index (cfg_index[p]), \
    .u_part``p``_scan_en (part_scan_en[p]), .u_part``p``_scan_in (part_scan_in[p]), \
    .u_part``p``_scan_out (part_scan_out[p])

`ifdef INDUCTION
  // spine state that the invariants read
  wire                 west_rst_n;
  wire                 centre_rst_n;
  wire                 tick_sync_rst_n;
  wire                 east_rst_n;
  wire [7:0]           slot_rst_n;
  wire                 trunk_n;
  wire                 core_sync_n;
  wire                 core_meta;
  wire [1:0][7:0]      bus_take;
  wire [895:0]         map_entries;
  wire                 map_write;
  wire [6:0]           map_entry;
  wire                 prescaler_write;
  wire [15:0]          tick_count;
  wire [15:0]          prescaler;
  wire                 toggle_seen;
  wire                 toggle_sync;
  wire                 toggle_meta;
  wire [7:0]           pending;
  wire [7:0]           busy_rose;
  wire [7:0]           busy_seen;
  wire [7:0][11:0]     head_seen;

  wire [1:0]           port_open;
  wire [1:0]           port_ready;
  wire [1:0]           main_valid;
  wire [1:0]           skid_valid;
  wire [1:0]           parse_in_row;
  wire [1:0]           parse_pad;
  wire [1:0]           parse_cut;
  wire [1:0][3:0]      parse_left;
  wire [1:0][1:0]      parse_kind;
  wire [1:0]           stage_valid;
  wire [1:0]           stage_first;
  wire [1:0]           stage_last;
  wire [1:0]           stage_cfg;
  wire [1:0][3:0]      stage_beats;
  wire [1:0][3:0]      stage_dest;
  wire [1:0][7:0]      stage_want;
  wire [1:0][7:0]      stage_sent;
  wire [1:0]           bus_first;
  wire [1:0]           bus_last;
  wire [1:0]           bus_cfg;
  wire [1:0][3:0]      bus_dest;
  wire [1:0][3:0]      bus_beats;

  wire [7:0][3:0]      lane_credits;
  wire [7:0]           lane_held;
  wire [7:0]           lane_port;
  wire [7:0]           credit_return;
  wire [7:0][3:0]      slot_fill;

`define PORT_PROBES(n) \
    .probe_u_ingress``n``_open (port_open[n]), .probe_u_ingress``n``_row_tready (port_ready[n]), \
    .probe_u_ingress``n``_main_valid (main_valid[n]), .probe_u_ingress``n``_skid_valid (skid_valid[n]), \
    .probe_u_ingress``n``_parse_in_row (parse_in_row[n]), .probe_u_ingress``n``_parse_pad (parse_pad[n]), \
    .probe_u_ingress``n``_parse_cut (parse_cut[n]), .probe_u_ingress``n``_parse_left (parse_left[n]), \
    .probe_u_ingress``n``_parse_kind (parse_kind[n]), .probe_u_ingress``n``_stage_valid (stage_valid[n]), \
    .probe_u_ingress``n``_stage_first (stage_first[n]), .probe_u_ingress``n``_stage_last (stage_last[n]), \
    .probe_u_ingress``n``_stage_cfg (stage_cfg[n]), .probe_u_ingress``n``_stage_beats (stage_beats[n]), \
    .probe_u_ingress``n``_stage_dest (stage_dest[n]), .probe_u_ingress``n``_stage_want (stage_want[n]), \
    .probe_u_ingress``n``_stage_sent (stage_sent[n]), .probe_u_ingress``n``_bus_first (bus_first[n]), \
    .probe_u_ingress``n``_bus_last (bus_last[n]), .probe_u_ingress``n``_bus_cfg (bus_cfg[n]), \
    .probe_u_ingress``n``_bus_dest (bus_dest[n]), .probe_u_ingress``n``_bus_beats (bus_beats[n])

`define SLOT_PROBES(s) \
    .probe_u_slot``s``_u_lane_credits (lane_credits[s]), .probe_u_slot``s``_u_lane_held (lane_held[s]), \
    .probe_u_slot``s``_u_lane_held_port (lane_port[s]), .probe_u_slot``s``_credit_return (credit_return[s]), \
    .probe_u_slot``s``_fill (slot_fill[s])
`endif

  // The ref_clk registers are cut out, and the toggle is driven from here. Its
  // synchroniser stays in the model.
  gold_esp spine (
    .core_clk (clk), .ref_clk (1'b0), .core_rst_n (core_rst_n), .ref_rst_n (1'b1),
    .row0_tvalid (row0_tvalid), .row0_tready (row0_tready), .row0_tdata (row0_tdata),
    .row0_tuser (row0_tuser), .row0_tlast (row0_tlast),
    .row1_tvalid (row1_tvalid), .row1_tready (row1_tready), .row1_tdata (row1_tdata),
    .row1_tuser (row1_tuser), .row1_tlast (row1_tlast),
    .cr_tvalid (cr_tvalid), .cr_tready (cr_tready), .cr_tdata (cr_tdata),
    .tx0_tvalid (tx0_tvalid), .tx0_tready (tx0_tready), .tx0_tdata (tx0_tdata), .tx0_tlast (tx0_tlast),
    .tx1_tvalid (tx1_tvalid), .tx1_tready (tx1_tready), .tx1_tdata (tx1_tdata), .tx1_tlast (tx1_tlast),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .scan_ref_in (scan_ref_in), .scan_ref_out (scan_ref_out),
    .clock_cut_u_tick_toggle (toggle),
    .clock_cut_u_reset_u_ref_sync_meta (1'b0), .clock_cut_u_reset_u_ref_sync_q (1'b1),
`ifdef INDUCTION
    .probe_west_rst_n (west_rst_n), .probe_centre_rst_n (centre_rst_n),
    .probe_tick_sync_rst_n (tick_sync_rst_n), .probe_east_rst_n (east_rst_n),
    .probe_slot_rst_n (slot_rst_n), .probe_u_reset_trunk_n (trunk_n),
    .probe_u_reset_core_sync_n (core_sync_n), .probe_u_reset_u_core_sync_meta (core_meta),
    .probe_bus_take (bus_take), .probe_u_map_entry (map_entries),
    .probe_u_config_map_write (map_write), .probe_u_config_map_entry (map_entry),
    .probe_u_config_prescaler_write (prescaler_write),
    .probe_u_tick_count (tick_count), .probe_u_tick_prescaler (prescaler),
    .probe_u_tick_toggle_seen (toggle_seen), .probe_u_tick_toggle_sync (toggle_sync),
    .probe_u_tick_u_toggle_sync_meta (toggle_meta),
    .probe_u_arbiter_pending (pending), .probe_u_arbiter_busy_rose (busy_rose),
    .probe_u_arbiter_busy_seen (busy_seen), .probe_u_arbiter_head_seen (head_seen),
    `PORT_PROBES(0), `PORT_PROBES(1),
    `SLOT_PROBES(0), `SLOT_PROBES(1), `SLOT_PROBES(2), `SLOT_PROBES(3),
    `SLOT_PROBES(4), `SLOT_PROBES(5), `SLOT_PROBES(6), `SLOT_PROBES(7),
`endif
    `PART_PINS(0), `PART_PINS(1), `PART_PINS(2), `PART_PINS(3),
    `PART_PINS(4), `PART_PINS(5), `PART_PINS(6), `PART_PINS(7)
  );

  // The pin reset lasts two cycles or more, and scan is off.
  reg reset_before = 1'b0;
  reg reset_first = 1'b0;

  always @(posedge clk) begin
    reset_before <= !core_rst_n;
    reset_first <= !core_rst_n && !reset_before;
  end

  initial begin
    assume (!core_rst_n);
  end

  always @* begin
    assume (!scan_en);
    if (reset_first) begin
      assume (!core_rst_n);
    end
  end

  // One ref_clk period is 8 core cycles or more, so the toggle changes at most once
  // in any 8 cycles. The synchroniser's first flop is taken to sample it cleanly.
  reg       toggle_before;
  reg [2:0] toggle_wait = 3'd0;

  always @(posedge clk) begin
    toggle_before <= toggle;
    toggle_wait <= (toggle != toggle_before) ? 3'd7 : ((toggle_wait != 3'd0) ? toggle_wait - 3'd1 : 3'd0);
  end

  always @* begin
    if (toggle != toggle_before) begin
      assume (toggle_wait == 3'd0);
    end
  end

`ifdef INDUCTION
  // history of the reset branches and the toggle
  reg       started = 1'b0;
  reg [3:0] reset_age = 4'd0;
  reg       centre_before;
  reg       centre_before2;
  reg       trunk_before;
  reg       toggle_before2;
  reg       toggle_before3;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_age <= !centre_rst_n ? 4'd0 : ((reset_age == 4'd15) ? 4'd15 : reset_age + 4'd1);
    centre_before <= centre_rst_n;
    centre_before2 <= centre_before;
    trunk_before <= trunk_n;
    toggle_before2 <= toggle_before;
    toggle_before3 <= toggle_before2;
  end
`endif

  // The reset branches power up at random like every other register, so in the first
  // cycle a partition pin can show a reset that its slot and the arbiter did not get. The
  // rules apply once the partitions' reset has lasted two cycles, by when every branch
  // has reset its unit.
  reg reset_seen = 1'b0;
  reg armed = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !part_rst_n[0];
    if (!part_rst_n[0] && reset_seen) begin
      armed <= 1'b1;
    end
  end

  // rules at every partition
  for (genvar p = 0; p < 8; p++) begin : g_part
    wire       lane_on;
    wire [3:0] lane_left;
    wire [3:0] lane_owed;
    wire [3:0] slot_held;
    wire       grant_open;
    wire       busy_before;
    wire [2:0] tick_gap;
    wire [11:0] head_before;

    spine_check check (
      .clk (clk), .armed (armed), .part_rst_n (part_rst_n[p]), .tick (cfg_tick[p]),
      .in_valid (in_valid[p]), .in_first (in_first[p]), .in_last (in_last[p]), .in_cfg (in_cfg[p]),
      .in_dest (in_dest[p]), .in_beats (in_beats[p]),
      .grant_valid (grant_valid[p]), .grant_dest (grant_dest[p]), .out_credit (out_credit[p]),
      .rules_in_credit (in_credit[p]), .rules_head_valid (head_valid[p]),
      .rules_head_busy (head_busy[p]), .rules_out_valid (out_valid[p]),
      .row_on (lane_on), .row_left (lane_left), .owed (lane_owed), .held (slot_held),
      .open (grant_open), .busy (busy_before), .gap (tick_gap), .heads (head_before)
    );

`ifdef INDUCTION
    // lane state after the beat in the slot register, and after the beat on the bus
    wire [1:0] take = {bus_take[1][p], bus_take[0][p]};
    wire       source = take[1];
    wire [4:0] after_slot = advance(lane_on, lane_left, in_valid[p], in_first[p], in_last[p], in_cfg[p],
                                    in_beats[p]);
    wire [4:0] after_bus = advance(after_slot[4], after_slot[3:0], |take, bus_first[source],
                                   bus_last[source], bus_cfg[source], bus_beats[source]);

    always @* begin
      if (!armed) begin
        assert (tick_gap == 3'd0);
      end
      if (armed) begin
        // beats on their way to the partition
        assert (take != 2'b11);
        if (|take) begin
          assert (fits(after_slot[4], after_slot[3:0], bus_first[source], bus_last[source], bus_cfg[source],
                       bus_dest[source], bus_beats[source]));
        end
        assert (after_bus[4] == lane_held[p]);

        // lane and slot credits
        assert ({1'b0, lane_credits[p]} + {1'b0, lane_owed} + {4'd0, in_valid[p]} + {4'd0, |take}
                + {4'd0, credit_return[p]} == 5'd8);
        assert (slot_held == slot_fill[p] + {3'd0, out_credit[p]});
        assert (slot_held <= 4'd6);

        // grant handshake
        assert (busy_seen[p] == busy_before);
        assert (head_seen[p] == head_before);
        if (grant_valid[p]) begin
          assert (pending[p]);
        end
        if (!pending[p] || (busy_rose[p] && !busy_seen[p])) begin
          assert (!grant_open);
        end

        // tick spacing
        if (reset_age != 4'd0 && reset_age <= 4'd6) begin
          assert ({1'b0, tick_gap} + reset_age <= 4'd6);
        end
        if (tick_gap >= 3'd4) begin
          assert (toggle_wait >= tick_gap - 3'd3);
        end
        if (tick_gap >= 3'd3) begin
          assert (toggle_before == toggle_before2 && toggle_before2 == toggle_before3);
        end
        if (tick_gap == 3'd2) begin
          assert (toggle_before2 == toggle_before3);
        end
      end
    end

    // A stage that may take this lane next holds a beat that continues it, and the
    // port that holds the lane has the rest of its row in its stage and parser.
    for (genvar n = 0; n < 2; n++) begin : g_port
      wire wanting = stage_valid[n] && stage_want[n][p] && !stage_sent[n][p];
      wire owner = lane_held[p] && lane_port[p] == n;
      wire in_data_row = (parse_in_row[n] || parse_pad[n]) && parse_kind[n] == 2'd0 && !parse_cut[n];

      always @* begin
        if (armed) begin
          if (wanting && !(lane_held[p] && !owner)) begin
            assert (fits(after_bus[4], after_bus[3:0], stage_first[n], stage_last[n], stage_cfg[n],
                         stage_dest[n], stage_beats[n]));
          end
          if (owner) begin
            assert (stage_want[n] == 8'd1 << p);
            if (stage_valid[n]) begin
              if (stage_last[n]) begin
                assert (!parse_in_row[n] && !parse_pad[n]);
              end else begin
                assert (in_data_row && parse_left[n] == after_bus[3:0] - 4'd1);
              end
            end else begin
              assert (in_data_row && parse_left[n] == after_bus[3:0]);
            end
          end
        end
      end
    end
`endif
  end

`ifdef INDUCTION
  // lane state after one beat, and whether a beat continues the lane, as the rules see them
  function automatic [4:0] advance(input on, input [3:0] left, input valid, input first, input last,
                                   input cfg, input [3:0] beats);
    begin
      advance = {on, left};
      if (valid && !cfg) begin
        if (first) begin
          advance = {!last, beats};
        end else begin
          advance = {last ? 1'b0 : on, left - 4'd1};
        end
      end
    end
  endfunction

  function automatic fits(input on, input [3:0] left, input first, input last, input cfg, input [3:0] dest,
                          input [3:0] beats);
    begin
      if (cfg) begin
        fits = !on && first && last && dest == 4'd0;
      end else if (first) begin
        fits = !on && dest < 4'd12 && (last == (beats == 4'd0));
      end else begin
        fits = on && (last == (left == 4'd1));
      end
    end
  endfunction

  reg [7:0] held_by [2];
  integer   i;
  integer   s;

  always @* begin
    // The branches load one trunk register, and a reset there lasts two cycles or more.
    if (started) begin
      assert (west_rst_n == centre_rst_n && tick_sync_rst_n == centre_rst_n && east_rst_n == centre_rst_n);
      assert (slot_rst_n == {8{centre_rst_n}} && part_rst_n == {8{centre_rst_n}});
    end
    if (core_sync_n) begin
      assert (core_meta);
    end
    if (started && !trunk_n && trunk_before) begin
      assert (!core_sync_n);
    end
    if (started && !centre_rst_n && centre_before) begin
      assert (!trunk_n);
    end

    if (armed) begin
      if (!centre_before && centre_before2) begin
        assert (!centre_rst_n);
      end

      // Every map entry and map write names a local destination below D.
      for (i = 0; i < 128; i = i + 1) begin
        assert (map_entries[7*i +: 4] < 4'd12);
      end
      if (map_write) begin
        assert (map_entry[3:0] < 4'd12);
      end

      // parser and stage of each ingress port, of which only row0 takes configuration rows
      assert (!(stage_valid[1] && stage_cfg[1]) && parse_kind[1] != 2'd1);
      for (i = 0; i < 2; i = i + 1) begin
        for (s = 0; s < 8; s = s + 1) begin
          held_by[i][s] = lane_held[s] && lane_port[s] == i;
        end
        if (parse_cut[i]) begin
          assert (!parse_in_row[i] && !parse_pad[i]);
        end
        if (parse_pad[i]) begin
          assert (parse_in_row[i]);
        end
        if (parse_in_row[i]) begin
          assert (parse_left[i] != 4'd0);
        end
        if (stage_valid[i] && stage_cfg[i]) begin
          assert (stage_first[i] && stage_last[i] && stage_dest[i] == 4'd0 && stage_want[i] == 8'hFF);
          assert (!((parse_in_row[i] || parse_pad[i]) && parse_kind[i] == 2'd0));
        end
        if (stage_valid[i] && !stage_cfg[i]) begin
          assert (stage_sent[i] == 8'd0 && stage_want[i] != 8'd0
                  && (stage_want[i] & (stage_want[i] - 8'd1)) == 8'd0);
          if (stage_first[i]) begin
            assert (stage_dest[i] < 4'd12 && stage_last[i] == (stage_beats[i] == 4'd0));
          end
        end
        if (held_by[i] == 8'd0) begin
          if (stage_valid[i]) begin
            assert (stage_first[i]);
            if (!stage_cfg[i]) begin
              if (stage_last[i]) begin
                assert (!parse_in_row[i] && !parse_pad[i]);
              end else begin
                assert ((parse_in_row[i] || parse_pad[i]) && parse_kind[i] == 2'd0 && !parse_cut[i]
                        && parse_left[i] == stage_beats[i]);
              end
            end
          end else begin
            assert (!((parse_in_row[i] || parse_pad[i]) && parse_kind[i] == 2'd0));
          end
        end
      end

      // No tick comes in the first cycles after a reset, because the prescaler is back
      // at 99 and the configuration path takes four cycles to lower it.
      if (reset_age == 4'd0) begin
        assert (!port_open[0]);
      end
      if (reset_age <= 4'd1) begin
        assert (!port_ready[0] && !toggle_sync);
      end
      if (reset_age <= 4'd2) begin
        assert (!main_valid[0] && !skid_valid[0] && !parse_pad[0] && !parse_in_row[0] && !parse_cut[0]);
        assert (tick_count == 16'd0 && !toggle_seen);
      end
      if (reset_age <= 4'd3) begin
        assert (!prescaler_write && tick_count <= 16'd1);
      end
      if (reset_age <= 4'd4) begin
        assert (prescaler == 16'd99 && tick_count <= 16'd2);
      end
      if (reset_age <= 4'd5) begin
        assert (!cfg_tick[0]);
      end

      // The synchroniser carries the toggle two cycles late. Its reset clears it at once,
      // not at the next edge.
      if (reset_age >= 4'd1 && centre_rst_n) begin
        assert (toggle_meta == toggle_before);
      end
      if (reset_age >= 4'd2 && centre_rst_n) begin
        assert (toggle_sync == toggle_before2);
      end
      if (reset_age >= 4'd3) begin
        assert (toggle_seen == toggle_before3);
      end
      if (cfg_tick[0]) begin
        assert (toggle_wait == 3'd5 && toggle_before == toggle_before2 && toggle_before2 == toggle_before3);
      end
      if (reset_age >= 4'd3 && centre_rst_n && toggle_sync != toggle_seen) begin
        assert (toggle_wait == 3'd6);
      end
    end
  end
`endif

endmodule


module spine_check (
  input        clk,
  input        armed,
  input        part_rst_n,
  input        tick,
  input        in_valid,
  input        in_first,
  input        in_last,
  input        in_cfg,
  input  [3:0] in_dest,
  input  [3:0] in_beats,
  input        grant_valid,
  input  [3:0] grant_dest,
  input        out_credit,
  input        rules_in_credit,
  input [11:0] rules_head_valid,
  input        rules_head_busy,
  input        rules_out_valid,

  // tracker state for the invariants
  output       row_on,
  output [3:0] row_left,
  output [3:0] owed,
  output [3:0] held,
  output       open,
  output       busy,
  output [2:0] gap,
  output [11:0] heads
);

  wire rst_n = part_rst_n && armed;
  wire cfg_tick = tick && armed;

  // the partition's own rules, asserted
`include "spine_rules.vh"

  reg [11:0] head_before = 12'd0;

  always @(posedge clk) begin
    head_before <= rst_n ? rules_head_valid : 12'd0;
  end

  assign row_on = lane_on;
  assign row_left = lane_left;
  assign owed = lane_owed;
  assign held = slot_held;
  assign open = grant_open;
  assign busy = busy_before;
  assign gap = tick_gap;
  assign heads = head_before;

  // What the partition's outputs are taken to do, out of reset
  always @* begin
    if (rst_n) begin
      // The input stage frees an entry only for a beat that it holds.
      if (rules_in_credit) begin
        assume (lane_owed != 4'd0);
      end
      // The read engine sends a beat only while it holds one of its 6 slot credits.
      if (rules_out_valid) begin
        assume (slot_held < 4'd6);
      end
      // The read engine starts only on a grant.
      if (rules_head_busy && !busy_before) begin
        assume (grant_open);
      end
      // A sealed page leaves its list only on a grant.
      if ((head_before & ~rules_head_valid) != 12'd0) begin
        assume (grant_open);
      end
    end
  end

endmodule
