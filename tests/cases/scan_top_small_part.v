// Written for the top scan shift check: a kedge_part with four short chains, one of them behind
// a clock gate, and one bank
module kedge_part (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire low;
  wire gated_clk;
  wire [127:0] read_data;
  wire chain0_1, chain0_2, chain0_3;
  wire chain1_1, chain1_2;
  wire chain2_1, chain2_2, chain2_3, chain2_4;
  wire chain3_0, chain3_1;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R clock_gate (.GCLK(gated_clk), .ENA(low), .SE(scan_en), .CLK(core_clk));
  fakeram_256x128 bank0 (.rd_out(read_data), .addr_in(8'd0), .we_in(low), .wd_in(128'd0), .clk(core_clk), .ce_in(low));

  // chain 0
  SDFHx1_ASAP7_75t_R chain0_flop0 (.QN(chain0_1), .D(read_data[0]), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.QN(chain0_2), .D(low), .SE(scan_en), .SI(chain0_1), .CLK(core_clk));
  SDFHx2_ASAP7_75t_R chain0_flop2 (.QN(chain0_3), .D(low), .SE(scan_en), .SI(chain0_2), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out0_buffer (.A(chain0_3), .Y(scan_out[0]));

  // chain 1
  SDFHx1_ASAP7_75t_R chain1_flop0 (.QN(chain1_1), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.QN(chain1_2), .D(low), .SE(scan_en), .SI(chain1_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out1_buffer (.A(chain1_2), .Y(scan_out[1]));

  // chain 2, on the gated clock
  SDFHx1_ASAP7_75t_R chain2_flop0 (.QN(chain2_1), .D(low), .SE(scan_en), .SI(scan_in[2]), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.QN(chain2_2), .D(low), .SE(scan_en), .SI(chain2_1), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.QN(chain2_3), .D(low), .SE(scan_en), .SI(chain2_2), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain2_flop3 (.QN(chain2_4), .D(low), .SE(scan_en), .SI(chain2_3), .CLK(gated_clk));
  BUFx2_ASAP7_75t_R scan_out2_buffer (.A(chain2_4), .Y(scan_out[2]));

  // chain 3
  BUFx2_ASAP7_75t_R scan_in3_buffer (.A(scan_in[3]), .Y(chain3_0));
  SDFHx1_ASAP7_75t_R chain3_flop0 (.QN(chain3_1), .D(low), .SE(scan_en), .SI(chain3_0), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out3_buffer (.A(chain3_1), .Y(scan_out[3]));
endmodule
