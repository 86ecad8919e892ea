// Page manager of the partition.
// It keeps the free-page map, the page count of every destination against the cap and
// one linked list of sealed pages per destination, oldest first. A sealed page waits in
// a short queue until the write scheduler holds none of its beats, and only then joins
// its destination's list and shows in the head vector.
module kedge_part_pages
  import kedge_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // allocation from the row pipeline
  input  logic                      alloc,
  input  logic [LOCAL_W-1:0]        alloc_dest,
  output logic                      free_any,
  output logic [PAGE_W-1:0]         free_page,
  output logic [DESTS_PER_PART-1:0] at_cap,

  // release from the read engine
  input  logic                      release_valid,
  input  logic [PAGE_W-1:0]         release_page,
  input  logic [LOCAL_W-1:0]        release_dest,

  // sealed pages
  input  logic                      seal_push,
  input  logic [PAGE_W-1:0]         seal_page,
  input  logic [LOCAL_W-1:0]        seal_dest,
  output logic [2:0]                seal_count,
  output logic [PAGE_W-1:0]         pending_page,
  input  logic                      pending_busy,

  // grants
  input  logic                      grant_start,
  input  logic [LOCAL_W-1:0]        grant_dest,
  output logic [PAGE_W-1:0]         grant_page,
  output logic [DESTS_PER_PART-1:0] head_valid
);

  localparam int D = DESTS_PER_PART;
  localparam int SEAL_DEPTH = 4;
  localparam int COUNT_W = $clog2(PAGE_CAP + 1);

  // free map
  logic [PAGES-1:0] free_map;
  logic [PAGES-1:0] free_lowest;

  assign free_any = |free_map;
  assign free_lowest = free_map & (~free_map + 1'b1);

  always_comb begin
    free_page = '0;
    for (int p = 0; p < PAGES; p++) begin
      if (free_lowest[p]) begin
        free_page = free_page | PAGE_W'(p);
      end
    end
  end

  // A page released in this cycle is only seen by the allocation from the next cycle.
  logic [PAGES-1:0] release_mask;

  always_comb begin
    release_mask = '0;
    release_mask[release_page] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map & ~(alloc ? free_lowest : '0)) | release_mask;
    end
  end

  // page count per destination
  for (genvar d = 0; d < D; d++) begin : g_count
    logic               up;
    logic               down;
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_up;
    logic [COUNT_W-1:0] count_keep;

    assign up = alloc & (alloc_dest == LOCAL_W'(d));
    assign down = release_valid & (release_dest == LOCAL_W'(d));

    // Both neighbours are formed ahead, so the late allocation only steers a mux.
    assign count_up = down ? count : (count + 1'b1);
    assign count_keep = down ? (count - 1'b1) : count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (up) begin
        count <= count_up;
      end else begin
        count <= count_keep;
      end
    end

    assign at_cap[d] = (count >= COUNT_W'(PAGE_CAP));
  end

  // queue of sealed pages waiting for their beats to be written
  localparam int SEAL_PTR_W = $clog2(SEAL_DEPTH);

  logic [SEAL_DEPTH-1:0][PAGE_W+LOCAL_W-1:0] seal_entries;
  logic [SEAL_PTR_W-1:0]                     seal_write_ptr;
  logic [SEAL_PTR_W-1:0]                     seal_read_ptr;
  logic                                      link;
  logic [LOCAL_W-1:0]                        link_dest;
  logic [PAGE_W-1:0]                         link_page;

  assign {link_page, link_dest} = seal_entries[seal_read_ptr];
  assign pending_page = link_page;
  assign link = (seal_count != '0) & ~pending_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_write_ptr <= '0;
      seal_read_ptr <= '0;
      seal_count <= '0;
    end else begin
      if (seal_push) begin
        seal_write_ptr <= seal_write_ptr + 1'b1;
      end
      if (link) begin
        seal_read_ptr <= seal_read_ptr + 1'b1;
      end
      seal_count <= seal_count + {2'b00, seal_push} - {2'b00, link};
    end
  end

  for (genvar i = 0; i < SEAL_DEPTH; i++) begin : g_seal
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seal_entries[i] <= '0;
      end else if (seal_push && (seal_write_ptr == SEAL_PTR_W'(i))) begin
        seal_entries[i] <= {seal_page, seal_dest};
      end
    end
  end

  // sealed lists
  logic [D-1:0][PAGE_W-1:0]     list_head;
  logic [D-1:0][PAGE_W-1:0]     list_tail;
  logic [D-1:0][COUNT_W-1:0]    list_count;
  logic [PAGES-1:0][PAGE_W-1:0] next_page;

  always_comb begin
    grant_page = '0;
    for (int d = 0; d < D; d++) begin
      if (grant_dest == LOCAL_W'(d)) begin
        grant_page = list_head[d];
      end
    end
  end

  logic [PAGE_W-1:0]  link_tail;
  logic [COUNT_W-1:0] link_count;

  always_comb begin
    link_tail = '0;
    link_count = '0;
    for (int d = 0; d < D; d++) begin
      if (link_dest == LOCAL_W'(d)) begin
        link_tail = list_tail[d];
        link_count = list_count[d];
      end
    end
  end

  // The tail's next pointer is written only when the list is not empty, because the
  // tail of an empty list may name a page that now sits in another destination's list.
  logic chain;

  assign chain = link & (link_count != '0);

  always_ff @(posedge clk) begin
    if (chain) begin
      next_page[link_tail] <= link_page;
    end
  end

  for (genvar d = 0; d < D; d++) begin : g_list
    logic               add;
    logic               take;
    logic               list_clk;
    logic [COUNT_W-1:0] count_next;
    logic [PAGE_W-1:0]  head;
    logic [PAGE_W-1:0]  tail;
    logic [COUNT_W-1:0] count;

    assign add = link & (link_dest == LOCAL_W'(d));
    assign take = grant_start & (grant_dest == LOCAL_W'(d));

    always_comb begin
      count_next = count;
      if (add && !take) begin
        count_next = count + 1'b1;
      end else if (take && !add) begin
        count_next = count - 1'b1;
      end
    end

    kedge_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (add | take),
      .scan_en   (scan_en),
      .gated_clk (list_clk)
    );

    always_ff @(posedge list_clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        count <= count_next;
        if (add) begin
          tail <= link_page;
        end
        if (add && ((count == '0) || (take && (count == COUNT_W'(1))))) begin
          head <= link_page;
        end else if (take) begin
          head <= next_page[head];
        end
      end
    end

    assign list_head[d] = head;
    assign list_tail[d] = tail;
    assign list_count[d] = count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[d] <= 1'b0;
      end else begin
        head_valid[d] <= (count_next != '0);
      end
    end
  end

endmodule
