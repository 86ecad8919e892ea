module kedge_part
  import kedge_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  // lane from the ingress crossbar
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic                      in_cfg,
  input  logic [LOCAL_W-1:0]        in_dest,
  input  logic [3:0]                in_beats,
  input  logic [3:0]                in_bytes,
  input  logic [DATA_W-1:0]         in_data,
  output logic                      in_credit,

  // seal arbiter
  output logic [DESTS_PER_PART-1:0] head_valid,
  output logic                      head_busy,
  input  logic                      grant_valid,
  input  logic [LOCAL_W-1:0]        grant_dest,

  // egress slot
  output logic                      out_valid,
  output logic                      out_last,
  output logic [DATA_W-1:0]         out_data,
  input  logic                      out_credit,

  // tick and identity
  input  logic                      cfg_tick,
  input  logic [2:0]                cfg_index,

  // scan
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PART_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0]    scan_out
);

  // input stage
  logic               pop;
  logic               head_valid_in;
  logic               head_first;
  logic               head_last;
  logic               head_cfg;
  logic [LOCAL_W-1:0] head_dest;
  logic [3:0]         head_beats;
  logic [8:0]         head_row_bytes;
  logic [DATA_W-1:0]  head_data;

  kedge_part_input u_input (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_cfg         (in_cfg),
    .in_dest        (in_dest),
    .in_beats       (in_beats),
    .in_bytes       (in_bytes),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .pop            (pop),
    .head_valid     (head_valid_in),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_cfg       (head_cfg),
    .head_dest      (head_dest),
    .head_beats     (head_beats),
    .head_row_bytes (head_row_bytes),
    .head_data      (head_data)
  );

  // destination table
  logic                      free_any;
  logic [PAGE_W-1:0]         free_page;
  logic [DESTS_PER_PART-1:0] at_cap;
  logic [2:0]                seal_count;
  logic                      alloc;
  logic [LOCAL_W-1:0]        alloc_dest;
  logic                      seal_push;
  logic [PAGE_W-1:0]         seal_page;
  logic [LOCAL_W-1:0]        seal_dest;
  logic [2:0]                buffer_count;
  logic                      write_valid;
  logic [1:0]                write_bank;
  logic [BANK_ADDR_W-1:0]    write_address;
  logic [DATA_W-1:0]         write_data;
  logic                      desc_write;
  logic [PAGE_W-1:0]         desc_page;
  logic [5:0]                desc_beats;
  logic [9:0]                desc_bytes;
  logic [5:0]                desc_rows;
  logic [PAGE_BEATS-1:0]     desc_map;
  logic [15:0]               desc_seq;

  kedge_part_table u_table (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid_in),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_cfg       (head_cfg),
    .head_dest      (head_dest),
    .head_beats     (head_beats),
    .head_row_bytes (head_row_bytes),
    .head_data      (head_data),
    .pop            (pop),
    .cfg_tick       (cfg_tick),
    .free_any       (free_any),
    .free_page      (free_page),
    .at_cap         (at_cap),
    .seal_count     (seal_count),
    .alloc          (alloc),
    .alloc_dest     (alloc_dest),
    .seal_push      (seal_push),
    .seal_page      (seal_page),
    .seal_dest      (seal_dest),
    .buffer_count   (buffer_count),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .desc_write     (desc_write),
    .desc_page      (desc_page),
    .desc_beats     (desc_beats),
    .desc_bytes     (desc_bytes),
    .desc_rows      (desc_rows),
    .desc_map       (desc_map),
    .desc_seq       (desc_seq)
  );

  // page manager
  logic               release_valid;
  logic [PAGE_W-1:0]  release_page;
  logic [LOCAL_W-1:0] release_dest;
  logic [PAGE_W-1:0]  pending_page;
  logic               pending_busy;
  logic               grant_start;
  logic [LOCAL_W-1:0] grant_local;
  logic [PAGE_W-1:0]  grant_page;

  kedge_part_pages u_pages (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .alloc         (alloc),
    .alloc_dest    (alloc_dest),
    .free_any      (free_any),
    .free_page     (free_page),
    .at_cap        (at_cap),
    .release_valid (release_valid),
    .release_page  (release_page),
    .release_dest  (release_dest),
    .seal_push     (seal_push),
    .seal_page     (seal_page),
    .seal_dest     (seal_dest),
    .seal_count    (seal_count),
    .pending_page  (pending_page),
    .pending_busy  (pending_busy),
    .grant_start   (grant_start),
    .grant_dest    (grant_local),
    .grant_page    (grant_page),
    .head_valid    (head_valid)
  );

  // write scheduler
  logic [BANKS-1:0]                  read_request;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] read_address;
  logic [BANKS-1:0]                  sram_enable;
  logic [BANKS-1:0]                  sram_write;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] sram_address;
  logic [BANKS-1:0][DATA_W-1:0]      sram_data;
  logic [BANKS-1:0][DATA_W-1:0]      sram_read_data;

  kedge_part_write u_write (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .buffer_count  (buffer_count),
    .read_request  (read_request),
    .read_address  (read_address),
    .check_page    (pending_page),
    .check_busy    (pending_busy),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .sram_data     (sram_data)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kedge_sram u_sram (
      .clk        (core_clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (sram_data[b]),
      .read_data  (sram_read_data[b])
    );
  end

  // read engine
  kedge_part_read u_read (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .grant_valid   (grant_valid),
    .grant_dest    (grant_dest),
    .grant_start   (grant_start),
    .grant_local   (grant_local),
    .grant_page    (grant_page),
    .head_busy     (head_busy),
    .desc_write    (desc_write),
    .desc_page     (desc_page),
    .desc_beats    (desc_beats),
    .desc_bytes    (desc_bytes),
    .desc_rows     (desc_rows),
    .desc_map      (desc_map),
    .desc_seq      (desc_seq),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (sram_read_data),
    .release_valid (release_valid),
    .release_page  (release_page),
    .release_dest  (release_dest),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_data      (out_data),
    .out_credit    (out_credit),
    .cfg_index     (cfg_index)
  );

  // Chains are stitched after synthesis, so scan_in has no load in the RTL.
  assign scan_out = '0;

endmodule
