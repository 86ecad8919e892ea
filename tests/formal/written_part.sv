// Every page that the partition grants has had its descriptor written since the reset, and no page is lost
`include "proof.vh"

module written_part (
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
  input          head_valid,
  input          head_first,
  input          head_last,
  input          head_cfg,
  input  [3:0]   head_dest,
  input  [3:0]   head_beats,
  input  [8:0]   head_row_bytes,
  input  [127:0] head_data,
  input          pending_busy,
  input  [2:0]   buffer_count,
  input  [11:0]  expired,
  input          grant_valid,
  input  [3:0]   grant_dest,
  input          out_credit,
  input          cfg_tick,
  input  [2:0]   cfg_index,
  input          scan_en,
  input  [3:0]   scan_in,
  input  [3:0][127:0] sram_rd
);

  localparam D = 12;
  localparam PAGES = 32;
  localparam PAGE_CAP = 21;

  wire [11:0]   head_valid_out;
  wire          head_busy;
  wire          out_valid;
  wire          grant_start;
  wire [4:0]    grant_page;
  wire          desc_write;
  wire [4:0]    desc_page;
  wire          pop;

  // table
  wire [D-1:0]   open_q;
  wire [5*D-1:0] page_q;
  wire           open_new;
  wire           s1_valid;
  wire           s1_write;
  wire [3:0]     s1_dest;
  wire           s1_alloc;
  wire [4:0]     s1_page;
  wire           s1_seal_pre;
  wire           row_active;
  wire [3:0]     row_dest_q;
  wire [6*D-1:0] fill_q;
  wire [5:0]     s1_fill_new;
  wire           seal_post;

  // page manager
  wire [PAGES-1:0]   free_map;
  wire [35:0]        seal_entries;
  wire [1:0]         seal_read_ptr;
  wire [1:0]         seal_write_ptr;
  wire [2:0]         seal_count;
  wire               link;
  wire [4:0]         link_page;
  wire [3:0]         link_dest;
  wire [5*D-1:0]     list_head;
  wire [5*D-1:0]     list_tail;
  wire [5*D-1:0]     list_count;
  wire [5*PAGES-1:0] next_page;
  wire [D-1:0][4:0]  dest_count;

  // read engine
  wire       grant_q;
  wire [3:0] grant_local;
  wire       busy;
  wire [4:0] engine_page;
  wire [3:0] engine_dest;
  wire [5:0] engine_beats;
  wire [5:0] next_read;
  wire       release_pending;
  wire       header_wait;
  wire       trailer_done;
  wire       stage_valid;
  wire       stage_trailer;
  wire       out_last;
  wire [5:0] desc_beats;

  // descriptor of every page, its beat count in the low bits
  localparam DESC_W = 6 + 10 + 6 + 32 + 16;

  wire [PAGES*DESC_W-1:0] descriptors;

  // The input stage, the write scheduler and the timers are cut off. The FIFO head,
  // pending_busy, buffer_count and the expired flags are free inputs, under the rules
  // for the FIFO head that input_rows proves.
  gold_part dut (
    .core_clk (clk), .core_rst_n (rst_n),
    .in_valid (in_valid), .in_first (in_first), .in_last (in_last), .in_cfg (in_cfg),
    .in_dest (in_dest), .in_beats (in_beats), .in_bytes (in_bytes), .in_data (in_data),
    .in_credit (), .head_valid (head_valid_out), .head_busy (head_busy),
    .grant_valid (grant_valid), .grant_dest (grant_dest),
    .out_valid (out_valid), .out_last (out_last), .out_data (), .out_credit (out_credit),
    .cfg_tick (cfg_tick), .cfg_index (cfg_index), .scan_en (scan_en), .scan_in (scan_in), .scan_out (),
    .sram0_rd (sram_rd[0]), .sram1_rd (sram_rd[1]), .sram2_rd (sram_rd[2]), .sram3_rd (sram_rd[3]),
    .cut_head_valid_in (head_valid), .cut_head_first (head_first), .cut_head_last (head_last),
    .cut_head_cfg (head_cfg), .cut_head_dest (head_dest), .cut_head_beats (head_beats),
    .cut_head_row_bytes (head_row_bytes), .cut_head_data (head_data),
    .cut_pending_busy (pending_busy), .cut_buffer_count (buffer_count), .cut_u_table_expired_q (expired),
    .probe_grant_start (grant_start), .probe_grant_page (grant_page),
    .probe_desc_write (desc_write), .probe_desc_page (desc_page), .probe_pop (pop),
    .probe_u_table_open_q (open_q), .probe_u_table_page_q (page_q), .probe_u_table_open_new (open_new),
    .probe_u_table_s1_valid (s1_valid), .probe_u_table_s1_write (s1_write),
    .probe_u_table_s1_dest (s1_dest), .probe_u_table_s1_alloc (s1_alloc),
    .probe_u_table_s1_page (s1_page), .probe_u_table_s1_seal_pre (s1_seal_pre),
    .probe_u_table_row_active (row_active), .probe_u_table_row_dest (row_dest_q),
    .probe_u_table_fill_q (fill_q), .probe_u_table_s1_fill_new (s1_fill_new),
    .probe_u_table_seal_post (seal_post), .probe_desc_beats (desc_beats),
    .probe_u_read_descriptors (descriptors),
    .probe_u_pages_free_map (free_map), .probe_u_pages_seal_entries (seal_entries),
    .probe_u_pages_seal_read_ptr (seal_read_ptr), .probe_u_pages_seal_write_ptr (seal_write_ptr),
    .probe_seal_count (seal_count), .probe_u_pages_link (link), .probe_u_pages_link_page (link_page),
    .probe_u_pages_link_dest (link_dest), .probe_u_pages_list_head (list_head),
    .probe_u_pages_list_tail (list_tail), .probe_u_pages_list_count (list_count),
    .probe_u_pages_next_page (next_page),
    .probe_u_pages_g_count_0_count (dest_count[0]), .probe_u_pages_g_count_1_count (dest_count[1]),
    .probe_u_pages_g_count_2_count (dest_count[2]), .probe_u_pages_g_count_3_count (dest_count[3]),
    .probe_u_pages_g_count_4_count (dest_count[4]), .probe_u_pages_g_count_5_count (dest_count[5]),
    .probe_u_pages_g_count_6_count (dest_count[6]), .probe_u_pages_g_count_7_count (dest_count[7]),
    .probe_u_pages_g_count_8_count (dest_count[8]), .probe_u_pages_g_count_9_count (dest_count[9]),
    .probe_u_pages_g_count_10_count (dest_count[10]), .probe_u_pages_g_count_11_count (dest_count[11]),
    .probe_u_read_grant_q (grant_q), .probe_grant_local (grant_local), .probe_u_read_busy (busy),
    .probe_u_read_page (engine_page), .probe_u_read_dest (engine_dest), .probe_u_read_beats (engine_beats),
    .probe_u_read_next_read (next_read), .probe_u_read_release_pending (release_pending),
    .probe_u_read_header_wait (header_wait), .probe_u_read_trailer_done (trailer_done),
    .probe_u_read_stage_valid (stage_valid), .probe_u_read_stage_trailer (stage_trailer)
  );

  wire started = !$initstate;

  initial begin
    assume (!rst_n);
  end

  always @* begin
    assume (!scan_en);
  end

  // rows at the FIFO head
`define HEAD_POP pop
`define HEAD_RULE assume
`include "head_rows.vh"

  // grants and slot credits as the spine gives them
  reg [3:0] slot_held = 4'd0;
  reg       grant_open = 1'b0;
  reg       busy_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= 4'd0;
      grant_open <= 1'b0;
      busy_before <= 1'b0;
    end else begin
      slot_held <= slot_held + {3'b000, out_valid} - {3'b000, out_credit};
      busy_before <= head_busy;
      if (grant_valid) begin
        grant_open <= 1'b1;
      end else if (busy_before && !head_busy) begin
        grant_open <= 1'b0;
      end
    end
  end

  // The spine may still drive a grant or a slot credit that it registered as the reset was
  // asserted, so nothing is assumed of them in reset.
  always @* begin
    if (rst_n) begin
      if (grant_valid) begin
        assume (grant_dest < D);
        assume ((head_valid_out & (12'd1 << grant_dest)) != 12'd0);
        assume (!head_busy && !busy_before && !grant_open);
      end
      if (out_credit) begin
        assume (slot_held != 4'd0);
      end
    end
  end

  // pages whose descriptor was written since the last reset
  reg [31:0] written = 32'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 32'd0;
    end else if (desc_write) begin
      written[desc_page] <= 1'b1;
    end
  end

  wire property_ok = !grant_start || written[grant_page];

  // A field picked by a variable index is a plain mux, and a page named by a pointer is
  // checked against every page in turn. Part selects at a computed offset give the solver
  // wide shifters and multipliers.
  function automatic [4:0] pick_list(input [5*D-1:0] vector, input [3:0] index);
    integer k;
    begin
      pick_list = 5'd0;
      for (k = 0; k < D; k = k + 1) begin
        if (index == k) begin
          pick_list = vector[5*k +: 5];
        end
      end
    end
  endfunction

  function automatic pick_open(input [D-1:0] vector, input [3:0] index);
    integer k;
    begin
      pick_open = 1'b0;
      for (k = 0; k < D; k = k + 1) begin
        if (index == k) begin
          pick_open = vector[k];
        end
      end
    end
  endfunction

  // Position of every page on the sealed lists, kept beside the design. A linked page
  // goes to the end of its destination's list, and a grant takes position 0 and moves
  // the rest of that list up by one.
  reg [PAGES-1:0]   listed;
  reg [4*PAGES-1:0] list_of;
  reg [5*PAGES-1:0] place;

  wire [4:0] link_place = pick_list(list_count, link_dest) - {4'd0, grant_start && (grant_local == link_dest)};

  for (genvar p = 0; p < PAGES; p++) begin : g_place
    always @(posedge clk) begin
      if (!rst_n) begin
        listed[p] <= 1'b0;
      end else if (link && (link_page == p)) begin
        listed[p] <= 1'b1;
        list_of[4*p +: 4] <= link_dest;
        place[5*p +: 5] <= link_place;
      end else if (grant_start && listed[p] && (list_of[4*p +: 4] == grant_local)) begin
        if (place[5*p +: 5] == 5'd0) begin
          listed[p] <= 1'b0;
        end else begin
          place[5*p +: 5] <= place[5*p +: 5] - 5'd1;
        end
      end
    end
  end

  // holders of one page each: the write stage, the read engine, the open entries and the
  // seal queue
  localparam HOLDERS = 2 + D + 4;

  wire                 engine_held = busy && ((next_read != engine_beats) || release_pending);
  reg  [HOLDERS-1:0]   held;
  reg  [5*HOLDERS-1:0] held_page;
  reg  [4*HOLDERS-1:0] held_dest;
  integer slot;

  always @* begin
    held[1:0] = {engine_held, s1_alloc};
    held_page[9:0] = {engine_page, s1_page};
    held_dest[7:0] = {engine_dest, s1_dest};
    for (slot = 0; slot < D; slot = slot + 1) begin
      held[2 + slot] = open_q[slot];
      held_page[5*(2 + slot) +: 5] = page_q[5*slot +: 5];
      held_dest[4*(2 + slot) +: 4] = slot;
    end
    for (slot = 0; slot < 4; slot = slot + 1) begin
      held[2 + D + slot] = (((slot - seal_read_ptr) & 3) < seal_count);
      held_page[5*(2 + D + slot) +: 5] = seal_entries[9*slot + 4 +: 5];
      held_dest[4*(2 + D + slot) +: 4] = seal_entries[9*slot +: 4];
    end
  end

  // Every page has at least one holder, so no page is lost. The invariants further down
  // add that it has at most one.
  wire [PAGES-1:0] kept_ok;

  for (genvar p = 0; p < PAGES; p++) begin : g_kept
    wire [HOLDERS-1:0] holds;

    for (genvar i = 0; i < HOLDERS; i++) begin : g_holder
      assign holds[i] = held[i] && (held_page[5*i +: 5] == p);
    end

    assign kept_ok[p] = free_map[p] || listed[p] || (holds != '0);
  end

`ifndef INDUCTION
  always @* begin
    if (started) begin
      assert (property_ok);
      assert (&kept_ok);
    end
  end
`else
  // pages counted against each destination's cap
  reg [6*D-1:0] owned;
  integer dest;
  integer holder;

  always @* begin
    for (dest = 0; dest < D; dest = dest + 1) begin
      owned[6*dest +: 6] = {1'b0, list_count[5*dest +: 5]};
      for (holder = 0; holder < HOLDERS; holder = holder + 1) begin
        owned[6*dest +: 6] = owned[6*dest +: 6] + {5'd0, held[holder] && (held_dest[4*holder +: 4] == dest)};
      end
    end
  end

  // entry of the row in progress, with the write stage in front of it
  wire s1_row = s1_valid && (s1_dest == row_dest);
  wire row_open = s1_row ? open_new : pick_open(open_q, row_dest);

  // grants and the read engine
  wire grants_ok = (!pop || head_valid)
                   && (!grant_q || (grant_open && !busy && (grant_local < D)
                                    && (pick_list(list_count, grant_local) != 5'd0)))
                   && (!engine_held || (engine_dest < D));

  // frame phases of the read engine
  wire phases_ok = (busy || (!header_wait && !stage_valid && !out_valid && !release_pending))
                   && (!header_wait || ((next_read == 6'd0) && !trailer_done && !stage_valid && !out_valid
                                        && !release_pending))
                   && (!release_pending || ((next_read == engine_beats) && !trailer_done))
                   && (!trailer_done || (next_read == engine_beats))
                   && (!stage_trailer || (stage_valid && trailer_done))
                   && (!out_last || (out_valid && trailer_done && !stage_valid));

  // row pipeline
  wire row_ok = (row_active == row_on)
                && (!row_on || ((row_dest < D) && (row_dest_q == row_dest) && row_open))
                && (!s1_valid || ((s1_dest < D) && (seal_count < 3'd4)))
                && (!s1_alloc || (s1_valid && s1_write))
                && (!(s1_write && !s1_alloc) || (pick_open(open_q, s1_dest) && !s1_seal_pre))
                && (!s1_seal_pre || pick_open(open_q, s1_dest));

  // seal queue
  wire [3:0] entry_ok;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    wire [4:0]       page = seal_entries[9*i + 4 +: 5];
    wire [PAGES-1:0] unwritten;

    for (genvar p = 0; p < PAGES; p++) begin : g_page
      assign unwritten[p] = (page == p) && !written[p];
    end

    assign entry_ok[i] = !held[2 + D + i] || ((seal_entries[9*i +: 4] < D) && (unwritten == '0));
  end

  wire queue_ok = (&entry_ok) && (seal_count <= 3'd4) && (seal_write_ptr == seal_read_ptr + seal_count[1:0]);

  // sealed lists
  wire [D-1:0] list_ok;

  for (genvar d = 0; d < D; d++) begin : g_list
    wire [4:0]       count = list_count[5*d +: 5];
    wire [4:0]       head = list_head[5*d +: 5];
    wire [4:0]       tail = list_tail[5*d +: 5];
    wire [PAGES-1:0] end_ok;

    for (genvar p = 0; p < PAGES; p++) begin : g_page
      wire [3:0] owner = list_of[4*p +: 4];
      wire [4:0] position = place[5*p +: 5];

      assign end_ok[p] = (count == 5'd0)
                         || ((head != p) || (listed[p] && (owner == d) && (position == 5'd0)))
                            && ((tail != p) || (listed[p] && (owner == d) && (position == count - 5'd1)));
    end

    assign list_ok[d] = (head_valid_out[d] == (count != 5'd0)) && (&end_ok);
  end

  // every listed page, and the next page while it is not the tail
  wire [PAGES-1:0]       page_ok;
  wire [PAGES*PAGES-1:0] place_ok;

  for (genvar p = 0; p < PAGES; p++) begin : g_page
    wire [3:0]       owner = list_of[4*p +: 4];
    wire [4:0]       position = place[5*p +: 5];
    wire [4:0]       count = pick_list(list_count, owner);
    wire [4:0]       next = next_page[5*p +: 5];
    wire [PAGES-1:0] link_ok;

    for (genvar r = 0; r < PAGES; r++) begin : g_other
      assign link_ok[r] = (next != r)
                          || (listed[r] && (list_of[4*r +: 4] == owner) && (place[5*r +: 5] == position + 5'd1));
      if (r > p) begin : g_pair
        assign place_ok[PAGES*p + r] = !(listed[p] && listed[r] && (owner == list_of[4*r +: 4])
                                         && (position == place[5*r +: 5]));
      end else begin : g_none
        assign place_ok[PAGES*p + r] = 1'b1;
      end
    end

    assign page_ok[p] = !listed[p]
                        || (written[p] && (owner < D) && (position < count)
                            && ((position + 5'd1 >= count) || (&link_ok)));
  end

  // Every page has at most one holder: the free map, the write stage, one open entry, the
  // seal queue, one sealed list or the read engine.
  wire [HOLDERS-1:0] holder_ok;
  wire [HOLDERS-1:0] distinct_ok;

  for (genvar i = 0; i < HOLDERS; i++) begin : g_holder
    wire [4:0]         page = held_page[5*i +: 5];
    wire [PAGES-1:0]   taken;
    wire [HOLDERS-1:0] clash;

    for (genvar p = 0; p < PAGES; p++) begin : g_page
      assign taken[p] = (page == p) && (free_map[p] || listed[p]);
    end

    assign holder_ok[i] = !held[i] || (taken == '0);

    for (genvar j = 0; j < HOLDERS; j++) begin : g_other
      if (j > i) begin : g_pair
        assign clash[j] = held[i] && held[j] && (held_page[5*i +: 5] == held_page[5*j +: 5]);
      end else begin : g_none
        assign clash[j] = 1'b0;
      end
    end

    assign distinct_ok[i] = (clash == '0);
  end

  wire [HOLDERS:0] free_ok = {((free_map & listed) == '0), holder_ok};

  // page counts against the cap
  wire [D-1:0] cap_ok;

  for (genvar d = 0; d < D; d++) begin : g_cap
    assign cap_ok[d] = (dest_count[d] <= PAGE_CAP) && (list_count[5*d +: 5] <= PAGE_CAP)
                       && (owned[6*d +: 6] <= {1'b0, dest_count[d]});
  end

  // write stage
  // A seal alone closes its page. A page from the free map goes to a closed entry or
  // replaces the page that the same step seals, and that step makes one seal only.
  wire stage_ok = (!s1_valid || s1_write || s1_seal_pre)
                  && (!s1_alloc || s1_seal_pre || !pick_open(open_q, s1_dest))
                  && (!(s1_alloc && s1_seal_pre) || !seal_post)
                  && (!s1_write || (s1_fill_new != 6'd0))
                  && (!desc_write || (desc_beats != 6'd0));

  // fill of the open entries and of the row in progress
  // The row in progress must end within its page. Without that bound a fill could run on
  // to 63 and wrap to 0, which gives a descriptor of no beats.
  function automatic [5:0] pick_fill(input [6*D-1:0] vector, input [3:0] index);
    integer k;
    begin
      pick_fill = 6'd0;
      for (k = 0; k < D; k = k + 1) begin
        if (index == k) begin
          pick_fill = vector[6*k +: 6];
        end
      end
    end
  endfunction

  wire [5:0] row_fill = s1_row ? s1_fill_new : pick_fill(fill_q, row_dest);
  wire [D:0] fill_ok;

  for (genvar d = 0; d < D; d++) begin : g_fill
    assign fill_ok[d] = !open_q[d] || (fill_q[6*d +: 6] != 6'd0);
  end

  assign fill_ok[D] = !row_on || ((row_left != 4'd0) && (({1'b0, row_fill} + {3'd0, row_left}) <= 7'd32));

  // A sealed page has a descriptor of one beat or more. With none, the read engine would
  // drop the page at its grant without a release.
  wire [PAGES-1:0] length_ok;

  for (genvar p = 0; p < PAGES; p++) begin : g_length
    wire [3:0] queued;

    for (genvar i = 0; i < 4; i++) begin : g_queue
      assign queued[i] = held[2 + D + i] && (held_page[5*(2 + D + i) +: 5] == p);
    end

    assign length_ok[p] = !(listed[p] || (queued != '0)) || (descriptors[DESC_W*p +: 6] != 6'd0);
  end

  // Each check is asserted, and assumed one cycle later. Its induction step then takes
  // every check in the cycle before as given, which lets ABC prove the checks one at a
  // time. An assertion that fails is still seen in its own cycle, before its assumption
  // holds.
  written_check #(.N(1)) u_property (.clk (clk), .started (started), .ok (property_ok));
  written_check #(.N(1)) u_grants (.clk (clk), .started (started), .ok (grants_ok));
  written_check #(.N(1)) u_phases (.clk (clk), .started (started), .ok (phases_ok));
  written_check #(.N(1)) u_row (.clk (clk), .started (started), .ok (row_ok));
  written_check #(.N(1)) u_queue (.clk (clk), .started (started), .ok (queue_ok));
  written_check #(.N(D)) u_lists (.clk (clk), .started (started), .ok (list_ok));
  written_check #(.N(PAGES)) u_pages (.clk (clk), .started (started), .ok (page_ok));
  written_check #(.N(PAGES*PAGES)) u_places (.clk (clk), .started (started), .ok (place_ok));
  written_check #(.N(HOLDERS + 1)) u_free (.clk (clk), .started (started), .ok (free_ok));
  written_check #(.N(HOLDERS)) u_distinct (.clk (clk), .started (started), .ok (distinct_ok));
  written_check #(.N(D)) u_cap (.clk (clk), .started (started), .ok (cap_ok));
  written_check #(.N(PAGES)) u_kept (.clk (clk), .started (started), .ok (kept_ok));
  written_check #(.N(1)) u_stage (.clk (clk), .started (started), .ok (stage_ok));
  written_check #(.N(D + 1)) u_fill (.clk (clk), .started (started), .ok (fill_ok));
  written_check #(.N(PAGES)) u_length (.clk (clk), .started (started), .ok (length_ok));
`endif

endmodule

`ifdef INDUCTION
module written_check #(
  parameter N = 1
) (
  input         clk,
  input         started,
  input [N-1:0] ok
);

  reg [N-1:0] ok_before;

  always @(posedge clk) begin
    ok_before <= ok | {N{!started}};
  end

  for (genvar i = 0; i < N; i++) begin : g_check
    always @* begin
      assert (ok[i] || !started);
      assume (ok_before[i]);
    end
  end

endmodule
`endif
