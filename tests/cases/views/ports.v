// Netlist for the view check tests: a few kedge_part ports around one flop
module kedge_part (core_clk,
    in_valid,
    out_valid,
    in_dest,
    head_valid);
 input core_clk;
 input in_valid;
 output out_valid;
 input [3:0] in_dest;
 output [1:0] head_valid;

 wire valid_n;

 DFFHQNx1_ASAP7_75t_L valid_q (.CLK(core_clk),
    .D(in_valid),
    .QN(valid_n));
 INVx1_ASAP7_75t_L valid_out (.A(valid_n),
    .Y(out_valid));
 TIELOx1_ASAP7_75t_L head_tie_0 (.L(head_valid[0]));
 TIELOx1_ASAP7_75t_L head_tie_1 (.L(head_valid[1]));
endmodule
