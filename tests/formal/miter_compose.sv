// Miter of the partition without its table, against a copy that gets any value for table data whose valid is low
`include "proof.vh"

module miter_compose (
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

  // table outputs
  input          pop,
  input          alloc,
  input  [3:0]   alloc_dest,
  input          seal_push,
  input  [4:0]   seal_page,
  input  [3:0]   seal_dest,
  input          write_valid,
  input  [1:0]   write_bank,
  input  [7:0]   write_address,
  input  [127:0] write_data,
  input          desc_write,
  input  [4:0]   desc_page,
  input  [5:0]   desc_beats,
  input  [9:0]   desc_bytes,
  input  [5:0]   desc_rows,
  input  [31:0]  desc_map,
  input  [15:0]  desc_seq,
  input  [230:0] junk
);

  wire           g_in_credit, m_in_credit;
  wire [11:0]    g_head_valid, m_head_valid;
  wire           g_head_busy, m_head_busy;
  wire           g_out_valid, m_out_valid;
  wire           g_out_last, m_out_last;
  wire [127:0]   g_out_data, m_out_data;
  wire [3:0]     g_scan_out, m_scan_out;
  wire [3:0]     g_ce, m_ce;
  wire [3:0]     g_we, m_we;
  wire [3:0][7:0]   g_addr, m_addr;
  wire [3:0][127:0] g_wd, m_wd;
  wire [31:0]    g_crc, m_crc;
  wire [31:0]    g_crc_step;
  wire [2:0]     g_read_ptr, m_read_ptr;
  wire [2:0]     g_write_ptr, m_write_ptr;
  wire [`STATE_W-1:0]    g_state, m_state;
  wire [`LATE_W-1:0]     g_late, m_late;
  wire [`POWER_UP_W-1:0] g_power_up, m_power_up;

  // table inputs
  wire           g_t_rst_n, m_t_rst_n;
  wire           g_t_scan_en, m_t_scan_en;
  wire           g_t_head_valid, m_t_head_valid;
  wire           g_t_head_first, m_t_head_first;
  wire           g_t_head_last, m_t_head_last;
  wire           g_t_head_cfg, m_t_head_cfg;
  wire [3:0]     g_t_head_dest, m_t_head_dest;
  wire [3:0]     g_t_head_beats, m_t_head_beats;
  wire [8:0]     g_t_head_row_bytes, m_t_head_row_bytes;
  wire [127:0]   g_t_head_data, m_t_head_data;
  wire           g_t_cfg_tick, m_t_cfg_tick;
  wire           g_t_free_any, m_t_free_any;
  wire [4:0]     g_t_free_page, m_t_free_page;
  wire [11:0]    g_t_at_cap, m_t_at_cap;
  wire [2:0]     g_t_seal_count, m_t_seal_count;
  wire [2:0]     g_t_buffer_count, m_t_buffer_count;

  // Both copies power up in the same state, and every reset lasts two cycles or more.
  wire started = !$initstate;
  reg  reset_before = 1'b0;
  reg  reset_first = 1'b0;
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
    assume (!scan_en);
    if (reset_first) begin
      assume (!rst_n);
    end
  end

  // Out of reset the second copy sees the same valids as the first, and the same data
  // while the valid is asserted. In reset it sees any valid, and the same data from the
  // second reset cycle on, as the table proofs compare them.
  wire alloc_kept = (alloc && rst_n) || reset_settled;
  wire seal_kept = (seal_push && rst_n) || reset_settled;
  wire write_kept = (write_valid && rst_n) || reset_settled;
  wire desc_kept = (desc_write && rst_n) || reset_settled;

  wire         m_pop = rst_n ? pop : junk[0];
  wire         m_alloc = rst_n ? alloc : junk[1];
  wire         m_seal_push = rst_n ? seal_push : junk[2];
  wire         m_write_valid = rst_n ? write_valid : junk[3];
  wire         m_desc_write = rst_n ? desc_write : junk[4];
  wire [3:0]   m_alloc_dest = alloc_kept ? alloc_dest : junk[8:5];
  wire [4:0]   m_seal_page = seal_kept ? seal_page : junk[13:9];
  wire [3:0]   m_seal_dest = seal_kept ? seal_dest : junk[17:14];
  wire [1:0]   m_write_bank = write_kept ? write_bank : junk[19:18];
  wire [7:0]   m_write_address = write_kept ? write_address : junk[27:20];
  wire [127:0] m_write_data = write_kept ? write_data : junk[155:28];
  wire [4:0]   m_desc_page = desc_kept ? desc_page : junk[160:156];
  wire [5:0]   m_desc_beats = desc_kept ? desc_beats : junk[166:161];
  wire [9:0]   m_desc_bytes = desc_kept ? desc_bytes : junk[176:167];
  wire [5:0]   m_desc_rows = desc_kept ? desc_rows : junk[182:177];
  wire [31:0]  m_desc_map = desc_kept ? desc_map : junk[214:183];
  wire [15:0]  m_desc_seq = desc_kept ? desc_seq : junk[230:215];

  wire         g_pop = pop;
  wire         g_alloc = alloc;
  wire         g_seal_push = seal_push;
  wire         g_write_valid = write_valid;
  wire         g_desc_write = desc_write;
  wire [3:0]   g_alloc_dest = alloc_dest;
  wire [4:0]   g_seal_page = seal_page;
  wire [3:0]   g_seal_dest = seal_dest;
  wire [1:0]   g_write_bank = write_bank;
  wire [7:0]   g_write_address = write_address;
  wire [127:0] g_write_data = write_data;
  wire [4:0]   g_desc_page = desc_page;
  wire [5:0]   g_desc_beats = desc_beats;
  wire [9:0]   g_desc_bytes = desc_bytes;
  wire [5:0]   g_desc_rows = desc_rows;
  wire [31:0]  g_desc_map = desc_map;
  wire [15:0]  g_desc_seq = desc_seq;

`define COMPOSE_PORTS(p) \
    .core_clk (clk), .core_rst_n (rst_n), \
    .in_valid (in_valid), .in_first (in_first), .in_last (in_last), .in_cfg (in_cfg), \
    .in_dest (in_dest), .in_beats (in_beats), .in_bytes (in_bytes), .in_data (in_data), \
    .in_credit (p``_in_credit), .head_valid (p``_head_valid), .head_busy (p``_head_busy), \
    .grant_valid (grant_valid), .grant_dest (grant_dest), \
    .out_valid (p``_out_valid), .out_last (p``_out_last), .out_data (p``_out_data), \
    .out_credit (out_credit), .cfg_tick (cfg_tick), .cfg_index (cfg_index), \
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (p``_scan_out), \
    .sram0_ce (p``_ce[0]), .sram0_we (p``_we[0]), .sram0_addr (p``_addr[0]), .sram0_wd (p``_wd[0]), .sram0_rd (sram_rd[0]), \
    .sram1_ce (p``_ce[1]), .sram1_we (p``_we[1]), .sram1_addr (p``_addr[1]), .sram1_wd (p``_wd[1]), .sram1_rd (sram_rd[1]), \
    .sram2_ce (p``_ce[2]), .sram2_we (p``_we[2]), .sram2_addr (p``_addr[2]), .sram2_wd (p``_wd[2]), .sram2_rd (sram_rd[2]), \
    .sram3_ce (p``_ce[3]), .sram3_we (p``_we[3]), .sram3_addr (p``_addr[3]), .sram3_wd (p``_wd[3]), .sram3_rd (sram_rd[3]), \
    .u_table_pop (p``_pop), .u_table_alloc (p``_alloc), .u_table_alloc_dest (p``_alloc_dest), \
    .u_table_seal_push (p``_seal_push), .u_table_seal_page (p``_seal_page), .u_table_seal_dest (p``_seal_dest), \
    .u_table_write_valid (p``_write_valid), .u_table_write_bank (p``_write_bank), \
    .u_table_write_address (p``_write_address), .u_table_write_data (p``_write_data), \
    .u_table_desc_write (p``_desc_write), .u_table_desc_page (p``_desc_page), \
    .u_table_desc_beats (p``_desc_beats), .u_table_desc_bytes (p``_desc_bytes), \
    .u_table_desc_rows (p``_desc_rows), .u_table_desc_map (p``_desc_map), .u_table_desc_seq (p``_desc_seq), \
    .u_table_rst_n (p``_t_rst_n), .u_table_scan_en (p``_t_scan_en), \
    .u_table_head_valid (p``_t_head_valid), .u_table_head_first (p``_t_head_first), \
    .u_table_head_last (p``_t_head_last), .u_table_head_cfg (p``_t_head_cfg), \
    .u_table_head_dest (p``_t_head_dest), .u_table_head_beats (p``_t_head_beats), \
    .u_table_head_row_bytes (p``_t_head_row_bytes), .u_table_head_data (p``_t_head_data), \
    .u_table_cfg_tick (p``_t_cfg_tick), .u_table_free_any (p``_t_free_any), \
    .u_table_free_page (p``_t_free_page), .u_table_at_cap (p``_t_at_cap), \
    .u_table_seal_count (p``_t_seal_count), .u_table_buffer_count (p``_t_buffer_count), \
    .formal_state (p``_state), .formal_late (p``_late), .formal_power_up (p``_power_up), \
    .probe_u_read_crc (p``_crc), .probe_u_input_read_ptr (p``_read_ptr), .probe_u_input_write_ptr (p``_write_ptr)

  // The read engine's CRC step is taken from the first copy, which is sound while its
  // inputs (out_data and crc) are equal, and that is checked below.
  gold_part gold (`COMPOSE_PORTS(g), .probe_u_read_crc_step (g_crc_step));
  gate_part gate (`COMPOSE_PORTS(m), .cut_u_read_crc_step (g_crc_step));

  // The table's inputs are compared in every cycle, the power-up cycle too, because the
  // table proofs give both tables the same inputs throughout.
  always @* begin
    assert (g_t_rst_n == m_t_rst_n);
    assert (g_t_scan_en == m_t_scan_en);
    assert (g_t_head_valid == m_t_head_valid);
    assert (g_t_head_first == m_t_head_first);
    assert (g_t_head_last == m_t_head_last);
    assert (g_t_head_cfg == m_t_head_cfg);
    assert (g_t_head_dest == m_t_head_dest);
    assert (g_t_head_beats == m_t_head_beats);
    assert (g_t_head_row_bytes == m_t_head_row_bytes);
    assert (g_t_head_data == m_t_head_data);
    assert (g_t_cfg_tick == m_t_cfg_tick);
    assert (g_t_free_any == m_t_free_any);
    assert (g_t_free_page == m_t_free_page);
    assert (g_t_at_cap == m_t_at_cap);
    assert (g_t_seal_count == m_t_seal_count);
    assert (g_t_buffer_count == m_t_buffer_count);
  end

  // ports and bank pins
  always @* begin
    assert (g_in_credit == m_in_credit);
    assert (g_head_valid == m_head_valid);
    assert (g_head_busy == m_head_busy);
    assert (g_out_valid == m_out_valid);
    assert (g_out_last == m_out_last);
    assert (g_out_data == m_out_data);
    assert (g_scan_out == m_scan_out);
    assert (g_crc == m_crc);
  end

  for (genvar b = 0; b < 4; b++) begin : g_pins
    always @* begin
      assert (g_ce[b] == m_ce[b]);
      if (g_ce[b]) begin
        assert (g_we[b] == m_we[b]);
        assert (g_addr[b] == m_addr[b]);
      end
      if (g_ce[b] && g_we[b]) begin
        assert (g_wd[b] == m_wd[b]);
      end
    end
  end

`ifdef INDUCTION
  // The input stage holds seven beats besides its head, and a pointer of 7 would read
  // an entry that does not exist, which each copy may take as a different value.
  always @* begin
    if (started) begin
      assert (g_read_ptr < 3'd7);
      assert (g_write_ptr < 3'd7);
    end
  end

  // Registers without a reset may load other values in the first reset cycle, and load
  // the same again in the second.
  always @* begin
    if (started) begin
      assert (!reset_first || reset_before);
      assert (g_state == m_state);
      if (!reset_first) begin
        assert (g_late == m_late);
      end
    end
  end
`endif

endmodule
