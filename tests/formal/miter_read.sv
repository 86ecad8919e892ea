// Miter of the read engine against a mutant of it
`include "proof.vh"

module miter_read (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          grant_valid,
  input  [3:0]   grant_dest,
  input  [4:0]   grant_page,
  input          desc_write,
  input  [4:0]   desc_page,
  input  [5:0]   desc_beats,
  input  [9:0]   desc_bytes,
  input  [5:0]   desc_rows,
  input  [31:0]  desc_map,
  input  [15:0]  desc_seq,
  input  [3:0][127:0] read_data,
  input          out_credit,
  input  [2:0]   cfg_index
);

  wire           g_grant_start, m_grant_start;
  wire [3:0]     g_grant_local, m_grant_local;
  wire           g_head_busy, m_head_busy;
  wire [3:0]     g_read_request, m_read_request;
  wire [3:0][7:0] g_read_address, m_read_address;
  wire           g_release_valid, m_release_valid;
  wire [4:0]     g_release_page, m_release_page;
  wire [3:0]     g_release_dest, m_release_dest;
  wire           g_out_valid, m_out_valid;
  wire           g_out_last, m_out_last;
  wire [127:0]   g_out_data, m_out_data;
  wire [`STATE_W-1:0]    g_state, m_state;
  wire [`LATE_W-1:0]     g_late, m_late;
  wire [`POWER_UP_W-1:0] g_power_up, m_power_up;

`define READ_PORTS(p) \
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), \
    .grant_valid (grant_valid), .grant_dest (grant_dest), .grant_start (p``_grant_start), \
    .grant_local (p``_grant_local), .grant_page (grant_page), .head_busy (p``_head_busy), \
    .desc_write (desc_write), .desc_page (desc_page), .desc_beats (desc_beats), \
    .desc_bytes (desc_bytes), .desc_rows (desc_rows), .desc_map (desc_map), .desc_seq (desc_seq), \
    .read_request (p``_read_request), .read_address (p``_read_address), .read_data (read_data), \
    .release_valid (p``_release_valid), .release_page (p``_release_page), \
    .release_dest (p``_release_dest), .out_valid (p``_out_valid), .out_last (p``_out_last), \
    .out_data (p``_out_data), .out_credit (out_credit), .cfg_index (cfg_index), \
    .formal_state (p``_state), .formal_late (p``_late), .formal_power_up (p``_power_up)

  gold_read gold (`READ_PORTS(g));
  gate_read gate (`READ_PORTS(m));

  wire started = !$initstate;

  initial begin
    assume (!rst_n);
    assume (g_power_up == m_power_up);
  end

  always @* begin
    assume (!scan_en);
  end

  // Pages whose descriptor was written since the last reset. The engine is granted only
  // such a page: this is taken as given here.
  reg [31:0] written = 32'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 32'd0;
    end else if (desc_write) begin
      written[desc_page] <= 1'b1;
    end
  end

  always @* begin
    if (g_grant_start) begin
      assume (written[grant_page]);
    end
  end

  always @* begin
    if (started) begin
      assert (g_grant_start == m_grant_start);
      assert (g_grant_local == m_grant_local);
      assert (g_head_busy == m_head_busy);
      assert (g_read_request == m_read_request);
      assert (g_read_address == m_read_address);
      assert (g_release_valid == m_release_valid);
      assert (g_release_page == m_release_page);
      assert (g_release_dest == m_release_dest);
      assert (g_out_valid == m_out_valid);
      assert (g_out_last == m_out_last);
      assert (g_out_data == m_out_data);
    end
  end

`ifdef INDUCTION
  // A descriptor that differs has not been written since the reset.
  integer p;

  always @* begin
    if (started) begin
      assert (g_state == m_state);
      for (p = 0; p < 32; p = p + 1) begin
        if (g_late[70*p +: 70] != m_late[70*p +: 70]) begin
          assert (!written[p]);
        end
      end
    end
  end
`endif

endmodule
