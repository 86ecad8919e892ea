// Lane register and input FIFO of the partition.
// Every lane beat is captured in the lane register and then either goes straight to the
// table pipeline (FIFO empty) or into the FIFO. A continuation beat takes the destination
// of its row's first beat here, so the FIFO head always carries a destination.
module kedge_part_input
  import kedge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic                in_cfg,
  input  logic [LOCAL_W-1:0]  in_dest,
  input  logic [3:0]          in_beats,
  input  logic [3:0]          in_bytes,
  input  logic [DATA_W-1:0]   in_data,
  output logic                in_credit,

  input  logic                pop,
  output logic                head_valid,
  output logic                head_first,
  output logic                head_last,
  output logic                head_cfg,
  output logic [LOCAL_W-1:0]  head_dest,
  output logic [3:0]          head_beats,
  output logic [8:0]          head_row_bytes,
  output logic [DATA_W-1:0]   head_data
);

  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int ENTRY_W = 3 + LOCAL_W + 4 + 9 + DATA_W;

  // lane register
  logic               lane_valid;
  logic               lane_first;
  logic               lane_last;
  logic               lane_cfg;
  logic [LOCAL_W-1:0] lane_dest;
  logic [3:0]         lane_beats;
  logic [3:0]         lane_bytes;
  logic [DATA_W-1:0]  lane_data;
  logic [LOCAL_W-1:0] lane_row_dest;
  logic               lane_clk;

  kedge_clock_gate u_lane_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_cfg <= 1'b0;
      lane_dest <= '0;
      lane_beats <= '0;
      lane_bytes <= '0;
    end else begin
      lane_first <= in_first;
      lane_last <= in_last;
      lane_cfg <= in_cfg;
      lane_dest <= in_dest;
      lane_beats <= in_beats;
      lane_bytes <= in_bytes;
    end
  end

  always_ff @(posedge lane_clk) begin
    lane_data <= in_data;
  end

  // destination of the row in progress on the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_row_dest <= '0;
    end else if (lane_valid && lane_first) begin
      lane_row_dest <= lane_dest;
    end
  end

  logic [LOCAL_W-1:0] lane_dest_resolved;
  logic [8:0]         lane_row_bytes;
  logic [ENTRY_W-1:0] lane_entry;

  assign lane_dest_resolved = lane_first ? lane_dest : lane_row_dest;
  assign lane_row_bytes = {1'b0, lane_beats, lane_bytes} + 9'd1;
  assign lane_entry = {lane_first, lane_last, lane_cfg, lane_dest_resolved, lane_beats, lane_row_bytes, lane_data};

  // The FIFO is a head register in front of a store of DEPTH - 1 entries, so that the
  // table read sees the head through one 2:1 mux (head register or lane register) and
  // not through the store's read mux. The store is used only while the head is full.
  localparam int STORE = DEPTH - 1;
  localparam int STORE_PTR_W = $clog2(STORE);

  logic                   head_full;
  logic [ENTRY_W-1:0]     head_q;
  logic [STORE_PTR_W-1:0] write_ptr;
  logic [STORE_PTR_W-1:0] read_ptr;
  logic [STORE_PTR_W:0]   stored;
  logic                   store_empty;
  logic [ENTRY_W-1:0]     store_head;
  logic                   store_push;
  logic                   store_pull;

  assign store_empty = (stored == '0);

  // lane beat goes to the store while the head or the store is occupied
  assign store_push = lane_valid & head_full & (~pop | ~store_empty);
  assign store_pull = pop & head_full & ~store_empty;

  // store pointers
  logic [STORE_PTR_W-1:0] write_ptr_next;
  logic [STORE_PTR_W-1:0] read_ptr_next;

  assign write_ptr_next = (write_ptr == STORE_PTR_W'(STORE - 1)) ? '0 : (write_ptr + 1'b1);
  assign read_ptr_next = (read_ptr == STORE_PTR_W'(STORE - 1)) ? '0 : (read_ptr + 1'b1);

  logic [STORE_PTR_W:0] stored_up;
  logic [STORE_PTR_W:0] stored_down;

  assign stored_up = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
      in_credit <= 1'b0;
    end else begin
      if (store_push) begin
        write_ptr <= write_ptr_next;
      end
      if (store_pull) begin
        read_ptr <= read_ptr_next;
      end
      if (store_push && !store_pull) begin
        stored <= stored_up;
      end else if (store_pull && !store_push) begin
        stored <= stored_down;
      end
      in_credit <= pop;
    end
  end

  // store entries
  // An entry is written on every lane beat at the write pointer, also when the beat goes
  // to the head, so that the entry enable does not wait for the pop decision.
  logic [STORE-1:0][ENTRY_W-1:0] entries;

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    kedge_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (lane_valid && (write_ptr == STORE_PTR_W'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lane_entry;
    end

    assign entries[i] = entry_q;
  end

  assign store_head = entries[read_ptr];

  // head register
  logic               head_load;
  logic [ENTRY_W-1:0] head_next;
  logic               head_clk;

  // The next head does not depend on the pop, which only decides whether it is loaded.
  assign head_next = (head_full && !store_empty) ? store_head : lane_entry;
  assign head_load = head_full ? (pop & (~store_empty | lane_valid)) : (lane_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
    end else if (pop || !head_full) begin
      head_full <= head_load;
    end
  end

  kedge_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane_valid | pop),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (head_load) begin
      head_q <= head_next;
    end
  end

  // head seen by the table
  logic [ENTRY_W-1:0] head_entry;

  assign head_entry = head_full ? head_q : lane_entry;
  assign head_valid = head_full | lane_valid;
  assign {head_first, head_last, head_cfg, head_dest, head_beats, head_row_bytes, head_data} = head_entry;

endmodule
