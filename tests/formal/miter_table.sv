// Miter of the destination table against a mutant of it
`include "proof.vh"

module miter_table (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         head_valid,
  input         head_first,
  input         head_last,
  input         head_cfg,
  input  [3:0]  head_dest,
  input  [3:0]  head_beats,
  input  [8:0]  head_row_bytes,
  input  [127:0] head_data,
  input         cfg_tick,
  input         free_any,
  input  [4:0]  free_page,
  input  [11:0] at_cap,
  input  [2:0]  seal_count,
  input  [2:0]  buffer_count
);

  localparam D = 12;

  // both copies
  wire          g_pop, m_pop;
  wire          g_alloc, m_alloc;
  wire [3:0]    g_alloc_dest, m_alloc_dest;
  wire          g_seal_push, m_seal_push;
  wire [4:0]    g_seal_page, m_seal_page;
  wire [3:0]    g_seal_dest, m_seal_dest;
  wire          g_write_valid, m_write_valid;
  wire [1:0]    g_write_bank, m_write_bank;
  wire [7:0]    g_write_address, m_write_address;
  wire [127:0]  g_write_data, m_write_data;
  wire          g_desc_write, m_desc_write;
  wire [4:0]    g_desc_page, m_desc_page;
  wire [5:0]    g_desc_beats, m_desc_beats;
  wire [9:0]    g_desc_bytes, m_desc_bytes;
  wire [5:0]    g_desc_rows, m_desc_rows;
  wire [31:0]   g_desc_map, m_desc_map;
  wire [15:0]   g_desc_seq, m_desc_seq;
  wire [`STATE_W-1:0] g_state, m_state;
  wire [`POWER_UP_W-1:0] g_power_up, m_power_up;

  // probes
  wire [D-1:0]     g_open_q, m_open_q;
  wire [6*D-1:0]   g_fill_q, m_fill_q;
  wire [5*D-1:0]   g_page_q, m_page_q;
  wire             g_row_active, m_row_active;
  wire [3:0]       g_row_dest, m_row_dest;
  wire             g_s1_valid, m_s1_valid;
  wire             g_s1_write, m_s1_write;
  wire [3:0]       g_s1_dest, m_s1_dest;
  wire             g_s1_alloc, m_s1_alloc;
  wire             g_s1_last, m_s1_last;
  wire [5:0]       g_s1_fill_new, m_s1_fill_new;
  wire [4:0]       g_s1_fill_used, m_s1_fill_used;
  wire             g_open_new, m_open_new;
  wire [3:0]       g_scan_ptr, m_scan_ptr;
  wire [10*D-1:0]  g_bytes_q, m_bytes_q;
  wire [9:0]       g_s1_bytes_new, m_s1_bytes_new;

`define TABLE_PORTS(p) \
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), \
    .head_valid (head_valid), .head_first (head_first), .head_last (head_last), \
    .head_cfg (head_cfg), .head_dest (head_dest), .head_beats (head_beats), \
    .head_row_bytes (head_row_bytes), .head_data (head_data), .cfg_tick (cfg_tick), \
    .free_any (free_any), .free_page (free_page), .at_cap (at_cap), \
    .seal_count (seal_count), .buffer_count (buffer_count), \
    .pop (p``_pop), .alloc (p``_alloc), .alloc_dest (p``_alloc_dest), \
    .seal_push (p``_seal_push), .seal_page (p``_seal_page), .seal_dest (p``_seal_dest), \
    .write_valid (p``_write_valid), .write_bank (p``_write_bank), \
    .write_address (p``_write_address), .write_data (p``_write_data), \
    .desc_write (p``_desc_write), .desc_page (p``_desc_page), .desc_beats (p``_desc_beats), \
    .desc_bytes (p``_desc_bytes), .desc_rows (p``_desc_rows), .desc_map (p``_desc_map), \
    .desc_seq (p``_desc_seq), .formal_state (p``_state), .formal_power_up (p``_power_up), \
    .probe_open_q (p``_open_q), .probe_fill_q (p``_fill_q), .probe_page_q (p``_page_q), \
    .probe_row_active (p``_row_active), .probe_row_dest (p``_row_dest), \
    .probe_s1_valid (p``_s1_valid), .probe_s1_write (p``_s1_write), \
    .probe_s1_dest (p``_s1_dest), .probe_s1_alloc (p``_s1_alloc), \
    .probe_s1_last (p``_s1_last), .probe_s1_fill_new (p``_s1_fill_new), \
    .probe_s1_fill_used (p``_s1_fill_used), .probe_open_new (p``_open_new), \
    .probe_scan_ptr (p``_scan_ptr), .probe_bytes_q (p``_bytes_q), \
    .probe_s1_bytes_new (p``_s1_bytes_new)

  gold_table gold (`TABLE_PORTS(g));
  gate_table gate (`TABLE_PORTS(m));

  // Both copies power up in the same state, and every reset lasts two cycles or more.
  // In the first cycle of a reset the outputs still show the state from before it, and
  // the partition loads its unreset registers again in the second.
  wire started = !$initstate;
  reg reset_before = 1'b0;
  reg reset_first = 1'b0;
  wire reset_settled = !rst_n && reset_before;

  always @(posedge clk) begin
    reset_before <= !rst_n;
    reset_first <= !rst_n && !reset_before;
  end

  initial begin
    assume (!rst_n);
    assume (g_power_up == m_power_up);
  end

  always @* begin
    if (reset_first) begin
      assume (!rst_n);
    end
  end

`ifdef INDUCTION
  always @* begin
    if (started && reset_first) begin
      assert (reset_before);
    end
  end
`endif

  always @* begin
    assume (!scan_en);
  end

  // rows at the FIFO head
`define HEAD_POP g_pop
`define HEAD_RULE assume
`include "head_rows.vh"

  // Ports out of reset, and data only while its valid is asserted. From the second
  // reset cycle on the data must match too, because the partition loads it into
  // registers that have no reset.
  always @* begin
    if (started && rst_n) begin
      assert (g_pop == m_pop);
      assert (g_alloc == m_alloc);
      assert (g_seal_push == m_seal_push);
      assert (g_write_valid == m_write_valid);
      assert (g_desc_write == m_desc_write);
    end
    if (started) begin
      if ((g_alloc && rst_n) || reset_settled) begin
        assert (g_alloc_dest == m_alloc_dest);
      end
      if ((g_seal_push && rst_n) || reset_settled) begin
        assert (g_seal_page == m_seal_page);
        assert (g_seal_dest == m_seal_dest);
      end
      if ((g_write_valid && rst_n) || reset_settled) begin
        assert (g_write_bank == m_write_bank);
        assert (g_write_address == m_write_address);
        assert (g_write_data == m_write_data);
      end
      if ((g_desc_write && rst_n) || reset_settled) begin
        assert (g_desc_page == m_desc_page);
        assert (g_desc_beats == m_desc_beats);
        assert (g_desc_bytes == m_desc_bytes);
        assert (g_desc_rows == m_desc_rows);
        assert (g_desc_map == m_desc_map);
        assert (g_desc_seq == m_desc_seq);
      end
    end
  end

`ifdef INDUCTION
  // The input stage proof takes this as given.
  always @* begin
    if (started) begin
      assert (!g_pop || head_valid);
    end
  end

  // registers outside the mutant are equal
  always @* begin
    if (started) begin
      assert (g_state == m_state);
    end
  end

  // entry of the row in progress, with the write stage in front of it
  wire       s1_row = g_s1_valid && (g_s1_dest == row_dest);
  wire       row_open = s1_row ? g_open_new : g_open_q[row_dest];
  wire [5:0] row_fill = s1_row ? g_s1_fill_new : g_fill_q[6*row_dest +: 6];

  always @* begin
    if (started) begin
      assert (g_row_active == row_on);
      assert (g_scan_ptr < D);
      if (g_s1_valid) begin
        assert (g_s1_dest < D);
      end
      if (row_on) begin
        assert (row_dest < D);
        assert (row_left != 4'd0);
        assert (g_row_dest == row_dest);
        assert (row_open);
        assert ({1'b0, row_fill} + {3'b000, row_left} <= 7'd32);
      end
      if (g_s1_write && !g_s1_last) begin
        assert (!g_s1_fill_new[5]);
      end
    end
  end

  integer d;

  always @* begin
    if (started) begin
      for (d = 0; d < D; d = d + 1) begin
        if (g_open_q[d]) begin
          assert (!g_fill_q[6*d+5]);
        end
      end
    end
  end

`ifdef ENTRY_PAGE
  // A page number that differs is never used: the entry is closed and every operation
  // on it allocates a page first.
  always @* begin
    if (started && (g_page_q[5*`ENTRY_PAGE +: 5] != m_page_q[5*`ENTRY_PAGE +: 5])) begin
      assert (!g_open_q[`ENTRY_PAGE]);
      assert (!(g_s1_valid && (g_s1_dest == `ENTRY_PAGE) && !g_s1_alloc));
      assert (!(row_on && (row_dest == `ENTRY_PAGE) && !(g_s1_valid && (g_s1_dest == `ENTRY_PAGE))));
    end
  end
`endif

`ifdef ENTRY_FILL
  // A fill that differs sits only in closed entries and in write stage operations that
  // write no beat.
  always @* begin
    if (started) begin
      for (d = 0; d < D; d = d + 1) begin
        if (g_fill_q[6*d +: 6] != m_fill_q[6*d +: 6]) begin
          assert (!g_open_q[d]);
          assert (!(row_on && (row_dest == d) && !(g_s1_valid && (g_s1_dest == d))));
        end
      end
      if ((g_s1_fill_new != m_s1_fill_new) || (g_s1_fill_used != m_s1_fill_used)) begin
        assert (!g_s1_write);
      end
    end
  end
`endif

`ifdef ENTRY_BYTES
  // the same for the byte count
  always @* begin
    if (started) begin
      for (d = 0; d < D; d = d + 1) begin
        if (g_bytes_q[10*d +: 10] != m_bytes_q[10*d +: 10]) begin
          assert (!g_open_q[d]);
          assert (!(row_on && (row_dest == d) && !(g_s1_valid && (g_s1_dest == d))));
        end
      end
      if (g_s1_bytes_new != m_s1_bytes_new) begin
        assert (!g_s1_write);
      end
    end
  end
`endif

`ifdef ENTRY_OPEN
  // An open flag loaded in the first reset cycle is cleared in the second.
  always @* begin
    if (started && (g_open_q[`ENTRY_OPEN] != m_open_q[`ENTRY_OPEN])) begin
      assert (reset_first);
    end
  end
`endif
`endif

endmodule
