// Scan flop and bank models for the shift simulation
// The kit's SDFH models switch QN with no delay, so a flop behind a deeper clock branch would
// take its neighbour's new value in the same time step. These models give QN 10 ps.
`timescale 1ns/1ps

`define KEDGE_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D); \
endmodule

`KEDGE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`KEDGE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`KEDGE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`KEDGE_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`KEDGE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`KEDGE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`KEDGE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`KEDGE_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// The banks are on no chain; their read data stays unknown.
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 128'bx;
endmodule
