// Written for the Vt-mix check: one SLVT cell among RVT and LVT cells, which must fail
module vt_mix_slvt (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_R u_inv0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u_inv1 (.A(n2), .Y(y));
endmodule
