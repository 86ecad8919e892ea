// Spine side of the partition interface, checked at the ports of every kedge_part

// rules and run totals over the eight partitions
package kedge_spine_rules_pkg;

  typedef enum int {
    RESET_LANE,
    RESET_GRANT,
    RESET_CREDIT,
    LANE_CREDIT,
    SETTINGS_IN_ROW,
    SETTINGS_SHAPE,
    SETTINGS_DEST,
    FIRST_IN_ROW,
    FIRST_DEST,
    FIRST_LAST,
    NEXT_OUTSIDE,
    NEXT_LAST,
    GRANT_DEST,
    GRANT_HEAD,
    GRANT_BUSY,
    GRANT_BUSY_BEFORE,
    GRANT_OPEN,
    SLOT_CREDIT,
    TICK_SPACING,
    RULES
  } rule_t;

  string rule_names [RULES] = '{
    "lane beat in reset",
    "grant in reset",
    "slot credit in reset",
    "lane credits",
    "settings beat inside a row",
    "settings beat not single",
    "settings beat destination",
    "first beat inside a row",
    "first beat destination",
    "first beat length",
    "beat outside a row",
    "row end",
    "grant destination",
    "grant without head_valid",
    "grant while busy",
    "grant after busy",
    "grant still open",
    "slot credit without a beat",
    "tick spacing"
  };

  longint broken [RULES] = '{default: 0};
  longint cycles_checked = 0;
  longint cycles_live = 0;
  longint lane_beats = 0;
  longint rows = 0;
  longint settings_beats = 0;
  longint grants = 0;
  longint slot_credits = 0;
  longint ticks = 0;
  int grants_by_part [8] = '{default: 0};
  int reported = 0;

endpackage

// Each instance follows one partition's lane, grants, slot credits and ticks. The first breach
// of each rule in a run goes through the bench's own fail(), so the run cannot end with
// BENCH PASS, and later ones are only counted, so that one repeated breach does not reach the
// bench's error limit and hide the rest. Checking starts after the first reset cycle, because
// the spine's registers hold their power-up values until the reset tree has reached them.
module kedge_spine_rules
  import kedge_pkg::*;
(
  input logic                      core_clk,
  input logic                      core_rst_n,
  input logic                      in_valid,
  input logic                      in_first,
  input logic                      in_last,
  input logic                      in_cfg,
  input logic [LOCAL_W-1:0]        in_dest,
  input logic [3:0]                in_beats,
  input logic [3:0]                in_bytes,
  input logic                      in_credit,
  input logic [DESTS_PER_PART-1:0] head_valid,
  input logic                      head_busy,
  input logic                      grant_valid,
  input logic [LOCAL_W-1:0]        grant_dest,
  input logic                      out_valid,
  input logic                      out_credit,
  input logic                      cfg_tick,
  input logic [2:0]                cfg_index
);
  import kedge_spine_rules_pkg::*;

  localparam int D = DESTS_PER_PART;
  localparam int LANE_CREDITS = LANE_FIFO_DEPTH;
  localparam int TICK_SPACING_CYCLES = 8;

  bit armed = 1'b0;
  int reset_cycle = 0;

  // lane state
  bit in_row = 1'b0;
  int beats_left = 0;
  int row_length = 0;
  int lane_owed = 0;

  // grant state
  bit busy_before = 1'b0;
  bit grant_open = 1'b0;

  // slot and tick state
  int slot_held = 0;
  longint last_tick = -1;
  longint edges = 0;

  function automatic void breach(rule_t rule, string text);
    broken[rule]++;
    if (broken[rule] == 1) begin
      kedge_esp_tb.fail($sformatf("u_part%0d spine rule \"%s\": %s", cfg_index, rule_names[rule], text));
    end
  endfunction

  always @(posedge core_clk) begin
    edges++;

    // Nothing is driven in reset after its first cycle. In that cycle the spine may still
    // send what its slots or arbiter registered at the edge at which the reset was asserted.
    if (armed && !core_rst_n && (reset_cycle > 0)) begin
      if (in_valid) breach(RESET_LANE, $sformatf("lane beat in cycle %0d of the partition's reset", reset_cycle + 1));
      if (grant_valid) breach(RESET_GRANT, $sformatf("grant in cycle %0d of the partition's reset", reset_cycle + 1));
      if (out_credit) breach(RESET_CREDIT, $sformatf("slot credit in cycle %0d of the partition's reset", reset_cycle + 1));
    end

    // lane rows and lane credits
    if (armed && core_rst_n && in_valid) begin
      if (lane_owed >= LANE_CREDITS) breach(LANE_CREDIT, $sformatf("lane beat with %0d beats already uncredited", lane_owed));
      if (in_cfg) begin
        if (in_row) breach(SETTINGS_IN_ROW, $sformatf("settings beat %0d beats before the end of a row", beats_left));
        if (!in_first || !in_last) breach(SETTINGS_SHAPE, $sformatf("settings beat with in_first %b and in_last %b", in_first, in_last));
        if (in_dest != '0) breach(SETTINGS_DEST, $sformatf("settings beat with in_dest %0d", in_dest));
      end else if (in_first) begin
        if (in_row) breach(FIRST_IN_ROW, $sformatf("first beat %0d beats before the end of a row", beats_left));
        if (in_dest >= LOCAL_W'(D)) breach(FIRST_DEST, $sformatf("first beat names destination %0d of %0d", in_dest, D));
        if (in_last != (in_beats == 4'd0)) breach(FIRST_LAST, $sformatf("first beat with in_last %b and in_beats %0d", in_last, in_beats));
      end else begin
        if (!in_row) breach(NEXT_OUTSIDE, "beat after the first outside a row");
        else if (in_last != (beats_left == 1)) breach(NEXT_LAST, $sformatf("beat %0d of a %0d-beat row with in_last %b", row_length - beats_left + 1, row_length, in_last));
      end
    end

    // grants
    if (armed && core_rst_n && grant_valid) begin
      if (grant_dest >= LOCAL_W'(D)) breach(GRANT_DEST, $sformatf("grant names destination %0d of %0d", grant_dest, D));
      else if (!head_valid[grant_dest]) breach(GRANT_HEAD, $sformatf("grant for destination %0d with head_valid %b", grant_dest, head_valid));
      if (head_busy) breach(GRANT_BUSY, "grant while head_busy is high");
      else if (busy_before) breach(GRANT_BUSY_BEFORE, "grant in the cycle after head_busy was high");
      if (grant_open) breach(GRANT_OPEN, "grant before head_busy has risen and fallen after the previous grant");
    end

    // slot credits
    if (armed && core_rst_n && out_credit && slot_held <= 0) breach(SLOT_CREDIT, "slot credit with no beat held in the slot");

    // ticks
    if (cfg_tick) begin
      if (armed && last_tick >= 0 && edges - last_tick < TICK_SPACING_CYCLES) breach(TICK_SPACING, $sformatf("tick %0d cycles after the previous one", edges - last_tick));
      last_tick = edges;
    end

    // counts
    if (armed) begin
      cycles_checked++;
      if (core_rst_n) begin
        cycles_live++;
        lane_beats += in_valid;
        rows += in_valid && in_first && !in_cfg;
        settings_beats += in_valid && in_cfg;
        grants += grant_valid;
        grants_by_part[cfg_index] += grant_valid;
        slot_credits += out_credit;
        ticks += cfg_tick;
      end
    end

    // state for the next cycle
    if (!core_rst_n) begin
      armed = 1'b1;
      reset_cycle++;
      in_row = 1'b0;
      beats_left = 0;
      lane_owed = 0;
      busy_before = 1'b0;
      grant_open = 1'b0;
      slot_held = 0;
    end else begin
      reset_cycle = 0;
      lane_owed += int'(in_valid) - int'(in_credit);
      slot_held += int'(out_valid) - int'(out_credit);
      if (grant_valid) grant_open = 1'b1;
      else if (busy_before && !head_busy) grant_open = 1'b0;
      busy_before = head_busy;
      if (in_valid && !in_cfg) begin
        if (in_first) begin
          in_row = !in_last;
          beats_left = in_beats;
          row_length = in_beats + 1;
        end else begin
          beats_left--;
          if (in_last) in_row = 1'b0;
        end
      end
    end
  end

  // one line for the run, from the last instance to finish
  final begin
    string list;
    reported++;
    if (reported == 8) begin
      list = "";
      for (int r = 0; r < RULES; r++) begin
        if (broken[r] == 0) continue;
        list = {list, (list == "") ? "" : ", ", $sformatf("%s %0d", rule_names[r], broken[r])};
      end
      if (list == "") list = "none";
      $display("spine rules: %0d partition cycles checked (%0d out of reset), %0d lane beats, %0d rows, %0d settings beats, %0d grants (%0d %0d %0d %0d %0d %0d %0d %0d), %0d slot credits, %0d ticks; breaches: %s",
               cycles_checked, cycles_live, lane_beats, rows, settings_beats, grants,
               grants_by_part[0], grants_by_part[1], grants_by_part[2], grants_by_part[3],
               grants_by_part[4], grants_by_part[5], grants_by_part[6], grants_by_part[7],
               slot_credits, ticks, list);
    end
  end

endmodule

bind kedge_part kedge_spine_rules u_spine_rules (.*);
