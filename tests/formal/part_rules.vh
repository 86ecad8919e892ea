// Partition inputs as the spine drives them, for a module that names the outputs rules_*
  localparam D = 12;

  reg       lane_on = 1'b0;
  reg [3:0] lane_left;
  reg [3:0] lane_owed = 4'd0;
  reg [3:0] slot_held = 4'd0;
  reg       grant_open = 1'b0;
  reg       busy_before = 1'b0;
  reg [2:0] tick_gap = 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_on <= 1'b0;
      lane_owed <= 4'd0;
      slot_held <= 4'd0;
      grant_open <= 1'b0;
      busy_before <= 1'b0;
    end else begin
      lane_owed <= lane_owed + {3'b000, in_valid} - {3'b000, rules_in_credit};
      slot_held <= slot_held + {3'b000, rules_out_valid} - {3'b000, out_credit};
      busy_before <= rules_head_busy;
      if (grant_valid) begin
        grant_open <= 1'b1;
      end else if (busy_before && !rules_head_busy) begin
        grant_open <= 1'b0;
      end
      if (in_valid && !in_cfg) begin
        if (in_first) begin
          lane_on <= !in_last;
          lane_left <= in_beats;
        end else begin
          lane_left <= lane_left - 4'd1;
          if (in_last) begin
            lane_on <= 1'b0;
          end
        end
      end
    end
    tick_gap <= cfg_tick ? 3'd7 : ((tick_gap != 3'd0) ? (tick_gap - 3'd1) : 3'd0);
  end

  // Rows are well formed with at most 8 lane beats uncredited. A grant names a destination
  // with a sealed page, only while the partition is idle, and slot credits return only
  // for beats sent. Ticks come at least 8 cycles apart, as one ref_clk period allows.
  // Nothing is assumed in reset, where the spine can still drive what it registered at the
  // edge that asserted the reset.
  always @* begin
    if (rst_n) begin
      if (in_valid) begin
        assume (lane_owed < 4'd8);
        if (in_cfg) begin
          assume (!lane_on && in_first && in_last);
          assume (in_dest == 4'd0);
        end else if (in_first) begin
          assume (!lane_on);
          assume (in_dest < D);
          assume (in_last == (in_beats == 4'd0));
        end else begin
          assume (lane_on);
          assume (in_last == (lane_left == 4'd1));
        end
      end
      if (grant_valid) begin
        assume (grant_dest < D);
        assume ((rules_head_valid & (12'd1 << grant_dest)) != 12'd0);
        assume (!rules_head_busy && !busy_before && !grant_open);
      end
      if (out_credit) begin
        assume (slot_held != 4'd0);
      end
    end
    if (cfg_tick) begin
      assume (tick_gap == 3'd0);
    end
  end
