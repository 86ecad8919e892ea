// Two-level test design for the flat timing and clock checks: the top with two partitions
module small_esp (core_clk,
    ref_clk,
    scan_en,
    row_in,
    tx_out,
    tick_out);
 input core_clk;
 input ref_clk;
 input scan_en;
 input row_in;
 output tx_out;
 output tick_out;

 wire clk_spine;
 wire clk_top;
 wire row_qn;
 wire lane0;
 wire lane1;
 wire tick_qn;

 BUFx4_ASAP7_75t_R clkbuf_spine (.A(core_clk),
    .Y(clk_spine));
 BUFx4_ASAP7_75t_R clkbuf_top (.A(clk_spine),
    .Y(clk_top));
 DFFHQNx1_ASAP7_75t_R row_reg (.CLK(clk_top),
    .D(row_in),
    .QN(row_qn));
 small_part u_part0 (.core_clk(clk_spine),
    .scan_en(scan_en),
    .lane_in(row_qn),
    .lane_out(lane0));
 small_part u_part1 (.core_clk(clk_spine),
    .scan_en(scan_en),
    .lane_in(lane0),
    .lane_out(lane1));
 DFFHQNx1_ASAP7_75t_R tx_reg (.CLK(clk_top),
    .D(lane1),
    .QN(tx_out));
 DFFHQNx1_ASAP7_75t_R tick_reg (.CLK(ref_clk),
    .D(tick_qn),
    .QN(tick_qn));
 BUFx2_ASAP7_75t_R tick_buf (.A(tick_qn),
    .Y(tick_out));
endmodule
