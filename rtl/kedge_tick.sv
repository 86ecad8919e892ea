// Timeout tick: a ref_clk toggle counted in the core_clk domain.
// The ref_clk side toggles one flop every cycle. The core side synchronizes it,
// counts its changes and makes a one-cycle tick every prescaler + 1 changes.
module kedge_tick (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        ref_clk,
  input  logic        ref_reset_n,
  input  logic        prescaler_write,
  input  logic [15:0] prescaler_value,
  output logic        tick
);

  localparam logic [15:0] PRESCALER_RESET = 16'd99;

  logic        toggle;
  logic        toggle_sync;
  logic        toggle_seen;
  logic        change;
  logic [15:0] prescaler;
  logic [15:0] count;

  // ref_clk domain
  always_ff @(posedge ref_clk) begin
    if (!ref_reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // The synchronizer takes its own reset branch, because it is the only
  // core_clk flop with an asynchronous reset.
  kedge_sync u_toggle_sync (
    .clk   (core_clk),
    .rst_n (sync_rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  assign change = toggle_sync ^ toggle_seen;

  // prescaler setting
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prescaler <= PRESCALER_RESET;
    end else if (prescaler_write) begin
      prescaler <= prescaler_value;
    end
  end

  // The compare is >= so that a prescaler lowered below the running count
  // ends the period at the next change instead of wrapping through 65,536.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      count <= '0;
      tick <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      tick <= change & (count >= prescaler);
      if (change) begin
        if (count >= prescaler) begin
          count <= '0;
        end else begin
          count <= count + 16'd1;
        end
      end
    end
  end

endmodule
