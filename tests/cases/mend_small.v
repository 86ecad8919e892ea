// Small routed test design for the router fault mend: a chain of flops and inverters
module mend_small (clk, d, q);
 input clk;
 input d;
 output q;
 wire n1, n2, n3, n4, n5, n6;
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
 INVx1_ASAP7_75t_R i1 (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n2), .QN(n3));
 INVx1_ASAP7_75t_R i2 (.A(n3), .Y(n4));
 DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(n4), .QN(n5));
 INVx1_ASAP7_75t_R i3 (.A(n5), .Y(n6));
 DFFHQNx1_ASAP7_75t_R r4 (.CLK(clk), .D(n6), .QN(q));
endmodule
