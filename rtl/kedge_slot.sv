// Spine slot of one partition column: lane arbiter and credits, slot register
// into the partition, and the egress FIFO with its share of both transport
// buses. Every slot keeps its own copy of each port's frame queue (owner and
// one waiting frame), updated from the registered grant and from the trailer
// events that all slots see, so that the next owner starts sending in the
// cycle after the previous owner's trailer.
module kedge_slot
  import kedge_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // ingress lane
  input  logic [1:0]                    lane_request,
  input  logic [1:0]                    request_last,
  output logic [1:0]                    lane_grant,
  input  logic [1:0]                    bus_take,
  input  logic [1:0]                    bus_first,
  input  logic [1:0]                    bus_last,
  input  logic [1:0]                    bus_cfg,
  input  logic [1:0][LOCAL_W-1:0]       bus_dest,
  input  logic [1:0][3:0]               bus_beats,
  input  logic [1:0][3:0]               bus_bytes,
  input  logic [1:0][DATA_W-1:0]        bus_data,

  // partition lane
  output logic                          in_valid,
  output logic                          in_first,
  output logic                          in_last,
  output logic                          in_cfg,
  output logic [LOCAL_W-1:0]            in_dest,
  output logic [3:0]                    in_beats,
  output logic [3:0]                    in_bytes,
  output logic [DATA_W-1:0]             in_data,
  input  logic                          in_credit,

  // registered grant of the seal arbiter
  input  logic [PARTS-1:0]              grant_valid,
  input  logic                          grant_port,

  // partition egress
  input  logic                          out_valid,
  input  logic                          out_last,
  input  logic [DATA_W-1:0]             out_data,
  output logic                          out_credit,

  // transport buses
  input  logic [1:0]                    stop,
  input  logic [1:0]                    trailer_sent,
  output logic [1:0]                    send,
  output logic [1:0]                    trailer,
  output logic [1:0][DATA_W-1:0]        send_data
);

  localparam int POINTER_W = $clog2(SLOT_FIFO_DEPTH);

  logic                       credit_return;
  logic                       take;
  logic                       source;
  logic                       in_clk;

  logic [DATA_W-1:0]          fifo_data [SLOT_FIFO_DEPTH];
  logic [SLOT_FIFO_DEPTH-1:0] fifo_last;
  logic [POINTER_W-1:0]       write_pointer;
  logic [POINTER_W-1:0]       read_pointer;
  logic [POINTER_W:0]         fill;
  logic                       head_valid;
  logic                       pop;

  logic [1:0]                 stop_seen;
  logic [1:0]                 owner;
  logic [1:0]                 waiting;
  logic [1:0][1:0]            queued;
  logic [1:0]                 owner_next;
  logic [1:0]                 waiting_next;
  logic [1:0][1:0]            queued_next;
  logic [1:0][1:0]            after_trailer;
  logic [1:0]                 grant_on;
  logic [1:0]                 grant_mine;

  // lane arbiter and credits
  kedge_lane u_lane (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .request       (lane_request),
    .last          (request_last),
    .credit_return (credit_return),
    .grant         (lane_grant)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= in_credit;
    end
  end

  // slot register
  assign take = |bus_take;
  assign source = bus_take[1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  kedge_clock_gate u_in_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_cfg <= 1'b0;
    end else begin
      in_first <= bus_first[source];
      in_last <= bus_last[source];
      in_cfg <= bus_cfg[source];
    end
  end

  always_ff @(posedge in_clk) begin
    in_dest <= bus_dest[source];
    in_beats <= bus_beats[source];
    in_bytes <= bus_bytes[source];
    in_data <= bus_data[source];
  end

  // egress FIFO entries
  for (genvar e = 0; e < SLOT_FIFO_DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [DATA_W-1:0] data;
    logic              last;

    kedge_clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (out_valid && write_pointer == POINTER_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= out_data;
      last <= out_last;
    end

    assign fifo_data[e] = data;
    assign fifo_last[e] = last;
  end

  // egress FIFO pointers
  assign head_valid = fill != '0;
  assign pop = |send;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      out_credit <= 1'b0;
    end else begin
      if (out_valid) begin
        write_pointer <= write_pointer == POINTER_W'(SLOT_FIFO_DEPTH - 1) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(SLOT_FIFO_DEPTH - 1) ? '0 : read_pointer + POINTER_W'(1);
      end
      fill <= fill + (POINTER_W + 1)'(out_valid) - (POINTER_W + 1)'(pop);
      out_credit <= pop;
    end
  end

  // frame queue copy of each transport port
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      grant_on[n] = |grant_valid && grant_port == n[0];
      grant_mine[n] = grant_valid[INDEX] && grant_port == n[0];
      after_trailer[n] = queued[n] - 2'(trailer_sent[n]);
      owner_next[n] = trailer_sent[n] ? waiting[n] : owner[n];
      waiting_next[n] = trailer_sent[n] ? 1'b0 : waiting[n];
      if (grant_on[n] && after_trailer[n] == 2'd0) begin
        owner_next[n] = grant_mine[n];
      end
      if (grant_on[n] && after_trailer[n] == 2'd1) begin
        waiting_next[n] = grant_mine[n];
      end
      queued_next[n] = after_trailer[n] + 2'(grant_on[n]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      owner <= '0;
      waiting <= '0;
      queued <= '0;
      stop_seen <= '0;
    end else begin
      owner <= owner_next;
      waiting <= waiting_next;
      queued <= queued_next;
      stop_seen <= stop;
    end
  end

  // bus drive: only the owner of a port sends on it
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      send[n] = owner[n] & head_valid & ~stop_seen[n];
      trailer[n] = send[n] & fifo_last[read_pointer];
      send_data[n] = send[n] ? fifo_data[read_pointer] : '0;
    end
  end

endmodule
