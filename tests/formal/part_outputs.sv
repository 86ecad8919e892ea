// The partition's side of the interface rules that the spine proof takes as given
`include "proof.vh"

module part_outputs (
  input          clk,
  input          rst_n,
  input          in_valid,
  input          in_first,
  input          in_last,
  input          in_cfg,
  input  [3:0]   in_dest,
  input  [3:0]   in_beats,
  input  [3:0]   in_bytes,
  input  [127:0] in_data,
  input          grant_valid,
  input  [3:0]   grant_dest,
  input          out_credit,
  input          cfg_tick,
  input  [2:0]   cfg_index,
  input          scan_en,
  input  [3:0]   scan_in,
  input  [3:0][127:0] sram_rd,
  input  [31:0]  crc_step
);

  localparam PAGE_CAP = 21;

  wire          in_credit;
  wire [11:0]   head_valid;
  wire          head_busy;
  wire          out_valid;
  wire          out_last;

  // probes
  wire          lane_valid;
  wire          head_full;
  wire [3:0]    stored;
  wire [3:0]    credits;
  wire          credit_q;
  wire          stage_valid;
  wire          stage_trailer;
  wire          header_wait;
  wire          trailer_done;
  wire [5:0]    next_read;
  wire [5:0]    beats;
  wire          grant_q;
  wire [59:0]   list_count;

  // The CRC step only feeds out_data, so its wide XOR trees leave the model.
  gold_part dut (
    .core_clk (clk), .core_rst_n (rst_n),
    .in_valid (in_valid), .in_first (in_first), .in_last (in_last), .in_cfg (in_cfg),
    .in_dest (in_dest), .in_beats (in_beats), .in_bytes (in_bytes), .in_data (in_data),
    .in_credit (in_credit), .head_valid (head_valid), .head_busy (head_busy),
    .grant_valid (grant_valid), .grant_dest (grant_dest),
    .out_valid (out_valid), .out_last (out_last), .out_data (), .out_credit (out_credit),
    .cfg_tick (cfg_tick), .cfg_index (cfg_index), .scan_en (scan_en), .scan_in (scan_in), .scan_out (),
    .sram0_rd (sram_rd[0]), .sram1_rd (sram_rd[1]), .sram2_rd (sram_rd[2]), .sram3_rd (sram_rd[3]),
    .cut_u_read_crc_step (crc_step),
    .probe_u_input_lane_valid (lane_valid), .probe_u_input_head_full (head_full),
    .probe_u_input_stored (stored), .probe_u_read_credits (credits), .probe_u_read_credit_q (credit_q),
    .probe_u_read_stage_valid (stage_valid), .probe_u_read_stage_trailer (stage_trailer),
    .probe_u_read_header_wait (header_wait), .probe_u_read_trailer_done (trailer_done),
    .probe_u_read_next_read (next_read), .probe_u_read_beats (beats), .probe_u_read_grant_q (grant_q),
    .probe_u_pages_list_count (list_count)
  );

  // Power-up in reset, scan off, and every reset two cycles or more. The power-up flag is
  // a register, not $initstate, because the induction leaves out initial states and would
  // then never check the step out of the power-up cycle.
  reg  started = 1'b0;
  reg  reset_before = 1'b0;
  reg  reset_first = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    reset_first <= !rst_n && !reset_before;
  end

  always @* begin
    assume (!scan_en);
    if (!started || reset_first) begin
      assume (!rst_n);
    end
  end

  // inputs as the spine drives them
  wire        rules_in_credit = in_credit;
  wire        rules_out_valid = out_valid;
  wire        rules_head_busy = head_busy;
  wire [11:0] rules_head_valid = head_valid;

`include "part_rules.vh"

  // No sealed list holds more pages than the cap, so no list count wraps to 0. The
  // bounded check asserts this. The induction takes it as given, because the bound rests
  // on every page having one holder, which desc_written proves on the partition under the
  // same rules.
`ifdef INDUCTION
`define CAP_RULE assume
`else
`define CAP_RULE assert
`endif

  for (genvar d = 0; d < D; d++) begin : g_cap
    always @* begin
      if (started) begin
        `CAP_RULE (list_count[5*d +: 5] <= PAGE_CAP);
      end
    end
  end

  // outputs as the spine proof takes them, asserted
`include "outputs_rules.vh"

`ifdef INDUCTION
  // Lane beats owed add up to the beats held and the credit in flight. Slot credits held
  // by the read engine, in its pipeline, at the slot and in flight add up to 6, which
  // needs the frame phases below, because a header and a staged beat must never meet at
  // the output register. A grant register is set only while its grant is open, and a head
  // bit shows a list that is not empty.
  wire [5:0] lane_sum = {5'd0, lane_valid} + {5'd0, head_full} + {2'd0, stored} + {5'd0, in_credit};
  wire [5:0] slot_sum = {2'd0, credits} + {5'd0, stage_valid} + {5'd0, out_valid} + {2'd0, slot_held}
                        + {5'd0, credit_q};

  always @* begin
    if (started) begin
      assert (lane_owed <= 4'd8);
      assert (head_full || (stored == 4'd0));
      assert (lane_sum == {2'd0, lane_owed});
      assert (slot_sum == 6'd6);
      assert (!grant_q || (grant_open && !busy_before));
    end
  end

  // frame phases of the read engine
  always @* begin
    if (started) begin
      assert (head_busy || (!header_wait && !stage_valid && !out_valid));
      assert (!header_wait || ((next_read == 6'd0) && !trailer_done && !stage_valid && !out_valid));
      assert (!trailer_done || (next_read == beats));
      assert (!stage_trailer || (stage_valid && trailer_done));
      assert (!out_last || (out_valid && trailer_done && !stage_valid));
    end
  end

  for (genvar d = 0; d < D; d++) begin : g_head
    always @* begin
      if (started) begin
        assert (head_valid[d] == (list_count[5*d +: 5] != 5'd0));
      end
    end
  end
`endif

endmodule
