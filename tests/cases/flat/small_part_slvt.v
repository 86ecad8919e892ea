// The test partition with one SLVT cell, which the RVT and LVT libraries don't hold
module small_part (core_clk,
    scan_en,
    lane_in,
    lane_out);
 input core_clk;
 input scan_en;
 input lane_in;
 output lane_out;

 wire clk_root;
 wire clk_bank;
 wire lane_qn;
 wire lane_next;

 BUFx12f_ASAP7_75t_R clkbuf_root (.A(core_clk),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R lane_reg (.CLK(clk_root),
    .D(lane_in),
    .QN(lane_qn));
 INVx1_ASAP7_75t_SL lane_inv (.A(lane_qn),
    .Y(lane_next));
 DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk_root),
    .D(lane_next),
    .QN(lane_out));
 ICGx4_ASAP7_75t_R bank_gate (.CLK(clk_root),
    .ENA(lane_next),
    .SE(scan_en),
    .GCLK(clk_bank));
 DFFHQNx1_ASAP7_75t_R bank_reg (.CLK(clk_bank),
    .D(lane_qn));
 fakeram_256x128 u_macro (.clk(clk_root),
    .ce_in(lane_next),
    .we_in(lane_qn));
endmodule
