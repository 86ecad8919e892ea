// Destination table and the row pipeline of the partition.
// The issue stage reads one destination's entry (open flag, fill and byte count, with a
// bypass from the stage behind it), makes the fit, seal and page decisions and registers
// them. The write stage reads the rest of the entry, writes the entry back, sends the beat
// to the write scheduler and the sealed page to the page manager. When no row beat can be
// issued, the slot goes to the seal scan, which seals pages past the threshold or timeout.
module kedge_part_table
  import kedge_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // input FIFO head
  input  logic                      head_valid,
  input  logic                      head_first,
  input  logic                      head_last,
  input  logic                      head_cfg,
  input  logic [LOCAL_W-1:0]        head_dest,
  input  logic [3:0]                head_beats,
  input  logic [8:0]                head_row_bytes,
  input  logic [DATA_W-1:0]         head_data,
  output logic                      pop,

  // timeout tick
  input  logic                      cfg_tick,

  // page manager
  input  logic                      free_any,
  input  logic [PAGE_W-1:0]         free_page,
  input  logic [DESTS_PER_PART-1:0] at_cap,
  input  logic [2:0]                seal_count,
  output logic                      alloc,
  output logic [LOCAL_W-1:0]        alloc_dest,
  output logic                      seal_push,
  output logic [PAGE_W-1:0]         seal_page,
  output logic [LOCAL_W-1:0]        seal_dest,

  // write scheduler
  input  logic [2:0]                buffer_count,
  output logic                      write_valid,
  output logic [1:0]                write_bank,
  output logic [BANK_ADDR_W-1:0]    write_address,
  output logic [DATA_W-1:0]         write_data,

  // page descriptor
  output logic                      desc_write,
  output logic [PAGE_W-1:0]         desc_page,
  output logic [5:0]                desc_beats,
  output logic [9:0]                desc_bytes,
  output logic [5:0]                desc_rows,
  output logic [PAGE_BEATS-1:0]     desc_map,
  output logic [15:0]               desc_seq
);

  localparam int D = DESTS_PER_PART;
  localparam int BUFFER_DEPTH = 4;
  localparam int SEAL_DEPTH = 4;

  // settings
  logic [9:0]  threshold;
  logic [15:0] timeout;

  // table entries
  logic [D-1:0]                 open_q;
  logic [D-1:0][PAGE_W-1:0]     page_q;
  logic [D-1:0][5:0]            fill_q;
  logic [D-1:0][9:0]            bytes_q;
  logic [D-1:0][5:0]            rows_q;
  logic [D-1:0][PAGE_BEATS-1:0] map_q;
  logic [D-1:0][15:0]           seq_q;
  logic [D-1:0]                 expired_q;

  // write stage register
  logic                      s1_valid;
  logic                      s1_write;
  logic [LOCAL_W-1:0]        s1_dest;
  logic                      s1_first;
  logic                      s1_last;
  logic                      s1_alloc;
  logic [PAGE_W-1:0]         s1_page;
  logic                      s1_seal_pre;
  logic [4:0]                s1_fill_used;
  logic [5:0]                s1_fill_new;
  logic [9:0]                s1_bytes_new;
  logic                      s1_expired;
  logic [DATA_W-1:0]         s1_data;

  // row and scan state
  logic                      row_active;
  logic [LOCAL_W-1:0]        row_dest;
  logic                      scan_turn;
  logic [LOCAL_W-1:0]        scan_ptr;
  logic                      tick;

  // write stage results used by the bypass
  logic                      seal_post;
  logic                      open_new;

  // ---------------------------------------------------------------------------
  // issue stage

  logic               use_head;
  logic [LOCAL_W-1:0] op_dest;

  assign use_head = head_valid & ~scan_turn;
  assign op_dest = use_head ? head_dest : scan_ptr;

  // Threshold and fit are checked for every entry ahead of the entry read, so that only
  // single bits pass the read mux. The head's length reaches these checks early.
  logic [D-1:0] over_each;
  logic [D-1:0] fits_each;
  logic         s1_over;
  logic         s1_fits;

  // fill + length <= 32 is checked as length - 1 <= 31 - fill
  for (genvar d = 0; d < D; d++) begin : g_check
    assign over_each[d] = (bytes_q[d] >= threshold);
    assign fits_each[d] = open_q[d] & ~fill_q[d][5] & ({1'b0, head_beats} <= ~fill_q[d][4:0]);
  end

  assign s1_over = (s1_bytes_new >= threshold);
  assign s1_fits = open_new & ~s1_fill_new[5] & ({1'b0, head_beats} <= ~s1_fill_new[4:0]);

  // entry read for the head
  logic       read_open;
  logic [5:0] read_fill;
  logic [9:0] read_bytes;
  logic       read_over;
  logic       read_fits;
  logic       read_expired;
  logic       read_at_cap;

  always_comb begin
    read_open = 1'b0;
    read_fill = '0;
    read_bytes = '0;
    read_over = 1'b0;
    read_fits = 1'b0;
    read_expired = 1'b0;
    read_at_cap = 1'b0;
    for (int d = 0; d < D; d++) begin
      if (head_dest == LOCAL_W'(d)) begin
        read_open = open_q[d];
        read_fill = fill_q[d];
        read_bytes = bytes_q[d];
        read_over = over_each[d];
        read_fits = fits_each[d];
        read_expired = expired_q[d];
        read_at_cap = at_cap[d];
      end
    end
  end

  // bypass from the write stage
  logic       bypass;
  logic       entry_open;
  logic [5:0] entry_fill;
  logic [9:0] entry_bytes;
  logic       entry_over;
  logic       fits;

  assign bypass = s1_valid & (s1_dest == head_dest);
  assign entry_open = bypass ? open_new : read_open;
  assign entry_fill = bypass ? s1_fill_new : read_fill;
  assign entry_bytes = bypass ? s1_bytes_new : read_bytes;
  assign entry_over = bypass ? s1_over : read_over;
  assign fits = bypass ? s1_fits : read_fits;

  // entry read for the seal scan
  logic scan_open;
  logic scan_over;
  logic scan_expired;
  logic scan_bypass;
  logic scan_entry_open;
  logic scan_entry_over;

  always_comb begin
    scan_open = 1'b0;
    scan_over = 1'b0;
    scan_expired = 1'b0;
    for (int d = 0; d < D; d++) begin
      if (scan_ptr == LOCAL_W'(d)) begin
        scan_open = open_q[d];
        scan_over = over_each[d];
        scan_expired = expired_q[d];
      end
    end
  end

  assign scan_bypass = s1_valid & (s1_dest == scan_ptr);
  assign scan_entry_open = scan_bypass ? open_new : scan_open;
  assign scan_entry_over = scan_bypass ? s1_over : scan_over;

  // seal checks
  logic must_seal;
  logic need_page;
  logic alloc_ok;
  logic double_seal;
  logic row_protected;
  logic scan_seal;

  assign must_seal = entry_open & (~fits | entry_over | read_expired);
  assign need_page = ~fits | must_seal;
  assign alloc_ok = free_any & ~read_at_cap;

  // A one-beat row that seals the old page and would seal its new page at once goes
  // in two steps, so that the write stage makes at most one seal.
  assign double_seal = must_seal & head_last & ({1'b0, head_row_bytes} >= threshold);

  assign row_protected = row_active & (row_dest == scan_ptr);
  assign scan_seal = scan_entry_open & (scan_entry_over | scan_expired) & ~row_protected;

  // room behind the write stage
  logic room_write;
  logic room_seal;
  logic room;

  assign room_write = ({1'b0, buffer_count} + {3'b000, s1_write}) < 4'(BUFFER_DEPTH);
  assign room_seal = ({1'b0, seal_count} + {3'b000, s1_valid}) < 4'(SEAL_DEPTH);
  assign room = room_write & room_seal;

  // issue decision
  logic row_first;
  logic row_next;
  logic cfg_beat;
  logic scan_op;
  logic fire_first;
  logic fire_next;
  logic fire_row;
  logic seal_alone;

  assign row_first = use_head & head_first & ~head_cfg;
  assign row_next = use_head & ~head_first & ~head_cfg;
  assign cfg_beat = use_head & head_cfg;
  assign scan_op = ~use_head;

  assign fire_first = row_first & room & (~need_page | (alloc_ok & ~double_seal));
  assign fire_next = row_next & room;
  assign fire_row = fire_first | fire_next;
  assign seal_alone = (row_first & room & must_seal & ~fire_first) | (scan_op & room_seal & scan_seal);

  assign pop = fire_row | cfg_beat;
  assign alloc = fire_first & need_page;
  assign alloc_dest = head_dest;

  // new fill and byte count
  logic       first_new_page;
  logic [5:0] fill_used;
  logic [9:0] bytes_sum;
  logic [9:0] bytes_new;

  assign first_new_page = head_first & need_page;
  assign fill_used = first_new_page ? 6'd0 : entry_fill;
  assign bytes_sum = entry_bytes + {1'b0, head_row_bytes};

  always_comb begin
    if (!head_first) begin
      bytes_new = entry_bytes;
    end else if (need_page) begin
      bytes_new = {1'b0, head_row_bytes};
    end else begin
      bytes_new = bytes_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_write <= 1'b0;
      s1_dest <= '0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_alloc <= 1'b0;
      s1_page <= '0;
      s1_seal_pre <= 1'b0;
      s1_fill_used <= '0;
      s1_fill_new <= '0;
      s1_bytes_new <= '0;
      s1_expired <= 1'b0;
    end else begin
      s1_valid <= fire_row | seal_alone;
      s1_write <= fire_row;
      s1_dest <= op_dest;
      s1_first <= head_first;
      s1_last <= head_last;
      s1_alloc <= alloc;
      s1_page <= free_page;
      s1_seal_pre <= seal_alone | (fire_first & must_seal);
      s1_fill_used <= fill_used[4:0];
      s1_fill_new <= fill_used + 6'd1;
      s1_bytes_new <= bytes_new;
      s1_expired <= read_expired & ~first_new_page;
    end
  end

  logic data_clk;

  kedge_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (use_head),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    s1_data <= head_data;
  end

  // row in progress on the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row_dest <= '0;
    end else if (fire_first) begin
      row_active <= ~head_last;
      row_dest <= head_dest;
    end else if (fire_next && head_last) begin
      row_active <= 1'b0;
    end
  end

  // seal scan
  // A head that could not issue hands the next slot to the scan, so the scan keeps
  // running while a row waits for a page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_turn <= 1'b0;
      scan_ptr <= '0;
    end else begin
      scan_turn <= use_head & ~pop;
      if (scan_op && room_seal) begin
        if (scan_ptr == LOCAL_W'(D - 1)) begin
          scan_ptr <= '0;
        end else begin
          scan_ptr <= scan_ptr + 1'b1;
        end
      end
    end
  end

  // settings beats
  logic [7:0]  cfg_opcode;
  logic [15:0] cfg_value;

  assign cfg_opcode = head_data[7:0];
  assign cfg_value = head_data[47:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 10'd512;
      timeout <= '0;
    end else if (cfg_beat) begin
      if (cfg_opcode == OP_THRESHOLD) begin
        if ((cfg_value == '0) || (cfg_value > 16'd512)) begin
          threshold <= 10'd512;
        end else begin
          threshold <= cfg_value[9:0];
        end
      end
      if (cfg_opcode == OP_TIMEOUT) begin
        timeout <= cfg_value;
      end
    end
  end

  // timeout counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= cfg_tick;
    end
  end

  // The expired flags are recomputed on every tick, on a first beat for the destination
  // and once after a timeout write, so a new setting reaches open pages too.
  logic timeout_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_changed <= 1'b0;
    end else begin
      timeout_changed <= cfg_beat & (cfg_opcode == OP_TIMEOUT);
    end
  end

  for (genvar d = 0; d < D; d++) begin : g_timer
    logic        timer_clk;
    logic        restart;
    logic [15:0] count;
    logic [15:0] count_next;
    logic        expired;

    assign restart = alloc & (head_dest == LOCAL_W'(d));
    assign count_next = (tick && (count != 16'hffff)) ? (count + 16'd1) : count;

    // The gate opens on any first beat for this destination, and restart decides
    // whether a page was really opened, to keep the pop decision off the gate enable.
    kedge_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (tick | timeout_changed | (row_first & (head_dest == LOCAL_W'(d)))),
      .scan_en   (scan_en),
      .gated_clk (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
      if (!rst_n) begin
        count <= '0;
        expired <= 1'b0;
      end else begin
        count <= restart ? 16'd0 : count_next;
        expired <= ~restart & (timeout != '0) & (count_next >= timeout);
      end
    end

    assign expired_q[d] = expired;
  end

  // ---------------------------------------------------------------------------
  // write stage

  // rest of the entry, as it stands before this operation
  logic [PAGE_W-1:0]     old_page;
  logic [5:0]            old_fill;
  logic [9:0]            old_bytes;
  logic [5:0]            old_rows;
  logic [PAGE_BEATS-1:0] old_map;
  logic [15:0]           old_seq;

  always_comb begin
    old_page = '0;
    old_fill = '0;
    old_bytes = '0;
    old_rows = '0;
    old_map = '0;
    old_seq = '0;
    for (int d = 0; d < D; d++) begin
      if (s1_dest == LOCAL_W'(d)) begin
        old_page = page_q[d];
        old_fill = fill_q[d];
        old_bytes = bytes_q[d];
        old_rows = rows_q[d];
        old_map = map_q[d];
        old_seq = seq_q[d];
      end
    end
  end

  // seal after the row's last beat
  logic seal;

  assign seal_post = s1_write & s1_last & (s1_fill_new[5] | s1_over | s1_expired);
  assign seal = s1_seal_pre | seal_post;
  assign open_new = s1_write & ~seal_post;

  // new entry
  logic [PAGE_W-1:0]     page_used;
  logic [5:0]            rows_new;
  logic [PAGE_BEATS-1:0] map_new;
  logic [15:0]           seq_new;
  logic                  row_start;

  assign row_start = s1_write & s1_first;
  assign page_used = s1_alloc ? s1_page : old_page;
  assign seq_new = old_seq + {15'd0, seal};

  always_comb begin
    rows_new = old_rows;
    map_new = old_map;
    if (row_start) begin
      if (s1_alloc) begin
        rows_new = 6'd1;
        map_new = '0;
      end else begin
        rows_new = old_rows + 6'd1;
      end
      map_new[s1_fill_used] = 1'b1;
    end
  end

  for (genvar d = 0; d < D; d++) begin : g_entry
    logic                  entry_clk;
    logic                  open;
    logic [PAGE_W-1:0]     page;
    logic [5:0]            fill;
    logic [9:0]            bytes;
    logic [5:0]            rows;
    logic [PAGE_BEATS-1:0] map;
    logic [15:0]           seq;

    kedge_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (s1_valid && (s1_dest == LOCAL_W'(d))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        open <= 1'b0;
        page <= '0;
        fill <= '0;
        bytes <= '0;
        rows <= '0;
        seq <= '0;
      end else begin
        open <= open_new;
        page <= page_used;
        fill <= s1_fill_new;
        bytes <= s1_bytes_new;
        rows <= rows_new;
        seq <= seq_new;
      end
    end

    always_ff @(posedge entry_clk) begin
      map <= map_new;
    end

    assign open_q[d] = open;
    assign page_q[d] = page;
    assign fill_q[d] = fill;
    assign bytes_q[d] = bytes;
    assign rows_q[d] = rows;
    assign map_q[d] = map;
    assign seq_q[d] = seq;
  end

  // beat to the write scheduler
  assign write_valid = s1_write;
  assign write_bank = s1_fill_used[1:0];
  assign write_address = {page_used, s1_fill_used[4:2]};
  assign write_data = s1_data;

  // sealed page
  // A seal before the row closes the old page with its old counts, a seal after the
  // row's last beat closes the page with the new ones.
  assign desc_write = s1_valid & seal;
  assign desc_page = s1_seal_pre ? old_page : page_used;
  assign desc_beats = s1_seal_pre ? old_fill : s1_fill_new;
  assign desc_bytes = s1_seal_pre ? old_bytes : s1_bytes_new;
  assign desc_rows = s1_seal_pre ? old_rows : rows_new;
  assign desc_map = s1_seal_pre ? old_map : map_new;
  assign desc_seq = old_seq;

  assign seal_push = desc_write;
  assign seal_page = desc_page;
  assign seal_dest = s1_dest;

endmodule
