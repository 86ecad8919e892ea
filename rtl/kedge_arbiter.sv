// Seal arbiter and credit counters.
// Each cycle we pick one sealed page whose destination holds a credit, in a
// partition that is neither reading nor waiting on a grant, for a transport
// port that can queue another frame. A round-robin pointer over partitions
// picks the partition, and each partition keeps its own pointer over its
// destinations that moves only when that partition is granted, so a busy
// neighbour cannot starve one destination. The grant and its credit
// decrement are registered in the same edge.
module kedge_arbiter
  import kedge_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // decoded credit beat
  input  logic                                 credit_valid,
  input  logic [DEST_W-1:0]                    credit_dest,
  input  logic [7:0]                           credit_count,

  // partition heads and grants
  input  logic [PARTS-1:0][DESTS_PER_PART-1:0] head_valid,
  input  logic [PARTS-1:0]                     head_busy,
  output logic [PARTS-1:0]                     grant_valid,
  output logic [PARTS-1:0][LOCAL_W-1:0]        grant_dest,
  output logic                                 grant_port,

  // transport ports
  input  logic [1:0]                           trailer_sent,
  input  logic [1:0]                           done_valid,
  input  logic [1:0][2:0]                      done_part
);

  localparam int D = DESTS_PER_PART;

  logic [PARTS-1:0][D-1:0]       head_seen;
  logic [PARTS-1:0]              busy_seen;
  logic [PARTS-1:0]              pending;
  logic [PARTS-1:0]              busy_rose;
  logic [PARTS-1:0][2:0]         outstanding;
  logic [PARTS-1:0]              bound_port;
  logic [1:0][1:0]               queued;
  logic                          port_turn;
  logic [PARTS-1:0]              part_mask;
  logic [PARTS-1:0][D-1:0]       dest_mask;

  logic [7:0]                    credits [DESTS];
  logic [DESTS-1:0]              has_credit;

  logic [1:0]                    port_free;
  logic                          tie_port;
  logic [PARTS-1:0]              port_ok;
  logic [PARTS-1:0]              port_pick;
  logic [PARTS-1:0][D-1:0]       eligible;
  logic [PARTS-1:0]              part_ready;
  logic [PARTS-1:0][D-1:0]       dest_pick;
  logic [PARTS-1:0][LOCAL_W-1:0] dest_number;
  logic [PARTS-1:0]              part_pick;
  logic                          granting;
  logic                          chosen_port;
  logic [DESTS-1:0]              award;

  logic [7:0]                    credit_base;
  logic [8:0]                    credit_sum;
  logic [8:0]                    credit_sum_used;
  logic [7:0]                    credit_add;
  logic [7:0]                    credit_add_used;

  // lowest set bit at or above the pointer mask, else the lowest set bit
  function automatic logic [PARTS-1:0] pick_part(input logic [PARTS-1:0] request, input logic [PARTS-1:0] mask);
    logic [PARTS-1:0] masked;
    logic [PARTS-1:0] pick_masked;
    logic [PARTS-1:0] pick_any;
    logic             seen_masked;
    logic             seen_any;
    masked = request & mask;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < PARTS; i++) begin
      pick_masked[i] = masked[i] & ~seen_masked;
      pick_any[i] = request[i] & ~seen_any;
      seen_masked = seen_masked | masked[i];
      seen_any = seen_any | request[i];
    end
    return seen_masked ? pick_masked : pick_any;
  endfunction

  function automatic logic [D-1:0] pick_dest(input logic [D-1:0] request, input logic [D-1:0] mask);
    logic [D-1:0] masked;
    logic [D-1:0] pick_masked;
    logic [D-1:0] pick_any;
    logic         seen_masked;
    logic         seen_any;
    masked = request & mask;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < D; i++) begin
      pick_masked[i] = masked[i] & ~seen_masked;
      pick_any[i] = request[i] & ~seen_any;
      seen_masked = seen_masked | masked[i];
      seen_any = seen_any | request[i];
    end
    return seen_masked ? pick_masked : pick_any;
  endfunction

  function automatic logic [LOCAL_W-1:0] encode_dest(input logic [D-1:0] one_hot);
    logic [LOCAL_W-1:0] number;
    number = '0;
    for (int d = 0; d < D; d++) begin
      if (one_hot[d]) begin
        number = LOCAL_W'(d);
      end
    end
    return number;
  endfunction

  // registered partition state at the spine
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_seen <= '0;
      busy_seen <= '0;
    end else begin
      head_seen <= head_valid;
      busy_seen <= head_busy;
    end
  end

  // transport ports
  assign port_free[0] = queued[0] != 2'd2;
  assign port_free[1] = queued[1] != 2'd2;
  assign tie_port = (queued[1] < queued[0]) | ((queued[1] == queued[0]) & port_turn);

  // candidates
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      if (outstanding[p] != 3'd0) begin
        port_ok[p] = port_free[bound_port[p]];
        port_pick[p] = bound_port[p];
      end else begin
        port_ok[p] = |port_free;
        port_pick[p] = port_free[0] & port_free[1] ? tie_port : port_free[1];
      end
      eligible[p] = head_seen[p] & has_credit[p * D +: D];
      part_ready[p] = |eligible[p] & ~pending[p] & ~busy_seen[p] & port_ok[p];
      dest_pick[p] = pick_dest(eligible[p], dest_mask[p]);
      dest_number[p] = encode_dest(dest_pick[p]);
    end
  end

  assign part_pick = pick_part(part_ready, part_mask);
  assign granting = |part_ready;

  always_comb begin
    chosen_port = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      chosen_port = chosen_port | (part_pick[p] & port_pick[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      award[p * D +: D] = {D{part_pick[p]}} & dest_pick[p];
    end
  end

  // grant register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_port <= 1'b0;
    end else begin
      grant_valid <= part_pick;
      grant_port <= chosen_port;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_dest <= dest_number;
  end

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_mask <= '1;
      dest_mask <= '1;
      port_turn <= 1'b0;
    end else if (granting) begin
      part_mask <= ~(part_pick | (part_pick - PARTS'(1)));
      port_turn <= ~chosen_port;
      for (int p = 0; p < PARTS; p++) begin
        if (part_pick[p]) begin
          dest_mask[p] <= ~(dest_pick[p] | (dest_pick[p] - D'(1)));
        end
      end
    end
  end

  // A partition granted once waits until its head_busy has been seen to rise
  // and fall, because its head vector is stale until then.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending <= '0;
      busy_rose <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        if (part_pick[p]) begin
          pending[p] <= 1'b1;
          busy_rose[p] <= 1'b0;
        end else if (pending[p] && busy_seen[p]) begin
          busy_rose[p] <= 1'b1;
        end else if (pending[p] && busy_rose[p]) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  // Frames of a partition stay on one port until transport has taken the
  // trailer of the last of them, which keeps each destination in sequence.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      bound_port <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        outstanding[p] <= outstanding[p] + 3'(part_pick[p]) - 3'(done_valid[0] && done_part[0] == 3'(p)) - 3'(done_valid[1] && done_part[1] == 3'(p));
        if (part_pick[p]) begin
          bound_port[p] <= chosen_port;
        end
      end
    end
  end

  // frames queued per port, the grant in flight to the slots included
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        queued[n] <= queued[n] + 2'(granting && chosen_port == n[0]) - 2'(trailer_sent[n]);
      end
    end
  end

  // credit counters
  assign credit_base = credits[credit_dest];
  assign credit_sum = {1'b0, credit_base} + {1'b0, credit_count};
  assign credit_sum_used = credit_sum - 9'd1;
  assign credit_add = credit_sum[8] ? 8'hFF : credit_sum[7:0];
  assign credit_add_used = credit_sum_used[8] ? 8'hFF : credit_sum_used[7:0];

  for (genvar g = 0; g < DESTS; g++) begin : g_credit
    logic       credit_hit;
    logic       counter_clk;
    logic [7:0] count;

    assign credit_hit = credit_valid && credit_dest == DEST_W'(g);
    assign credits[g] = count;
    assign has_credit[g] = count != 8'd0;

    kedge_clock_gate u_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (credit_hit | award[g]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= 8'd0;
      end else if (credit_hit) begin
        count <= award[g] ? credit_add_used : credit_add;
      end else begin
        count <= count - 8'd1;
      end
    end
  end

endmodule
