// Integrated clock gate; open while the domain is in reset so that gated registers see it
module kedge_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  assign open = enable | ~rst_n;

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
