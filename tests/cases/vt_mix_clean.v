// Written for the Vt-mix check: RVT and LVT cells only, which must pass
module vt_mix_clean (input a, output y);
  wire n1;
  INVx1_ASAP7_75t_R u_inv0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_L u_buf0 (.A(n1), .Y(y));
endmodule
