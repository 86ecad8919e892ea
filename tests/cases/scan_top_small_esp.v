// Written for the top scan shift check: a kedge_esp with the real ports, eight small partitions,
// the top's eight chains and the ref_clk chain
module kedge_esp (core_clk, core_rst_n, cr_tready, cr_tvalid, ref_clk, ref_rst_n, row0_tlast, row0_tready,
    row0_tvalid, row1_tlast, row1_tready, row1_tvalid, scan_en, scan_ref_in, scan_ref_out, tx0_tlast,
    tx0_tready, tx0_tvalid, tx1_tlast, tx1_tready, tx1_tvalid, cr_tdata, row0_tdata, row0_tuser, row1_tdata,
    row1_tuser, scan_in, scan_out, tx0_tdata, tx1_tdata);
  input core_clk;
  input core_rst_n;
  output cr_tready;
  input cr_tvalid;
  input ref_clk;
  input ref_rst_n;
  input row0_tlast;
  output row0_tready;
  input row0_tvalid;
  input row1_tlast;
  output row1_tready;
  input row1_tvalid;
  input scan_en;
  input scan_ref_in;
  output scan_ref_out;
  output tx0_tlast;
  input tx0_tready;
  output tx0_tvalid;
  output tx1_tlast;
  input tx1_tready;
  output tx1_tvalid;
  input [31:0] cr_tdata;
  input [127:0] row0_tdata;
  input [15:0] row0_tuser;
  input [127:0] row1_tdata;
  input [15:0] row1_tuser;
  input [39:0] scan_in;
  output [39:0] scan_out;
  output [127:0] tx0_tdata;
  output [127:0] tx1_tdata;

  wire low;
  wire [3:0] part0_scan_in;
  wire [3:0] part0_scan_out;
  wire top32_1;
  wire top33_1, top33_2;
  wire top34_1, top34_2;
  wire top35_1, top35_2;
  wire top36_1, top36_2;
  wire top37_1, top37_2;
  wire top38_1, top38_2;
  wire top39_1, top39_2, top39_3;
  wire ref_1, ref_2;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // partitions, the first behind port buffers
  BUFx2_ASAP7_75t_R scan_in0_buffer (.A(scan_in[0]), .Y(part0_scan_in[0]));
  BUFx2_ASAP7_75t_R scan_in1_buffer (.A(scan_in[1]), .Y(part0_scan_in[1]));
  BUFx2_ASAP7_75t_R scan_in2_buffer (.A(scan_in[2]), .Y(part0_scan_in[2]));
  BUFx2_ASAP7_75t_R scan_in3_buffer (.A(scan_in[3]), .Y(part0_scan_in[3]));
  BUFx2_ASAP7_75t_R scan_out0_buffer (.A(part0_scan_out[0]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_out1_buffer (.A(part0_scan_out[1]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R scan_out2_buffer (.A(part0_scan_out[2]), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R scan_out3_buffer (.A(part0_scan_out[3]), .Y(scan_out[3]));
  kedge_part u_part0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(part0_scan_in), .scan_out(part0_scan_out));
  kedge_part u_part1 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]));
  kedge_part u_part2 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
  kedge_part u_part3 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]));
  kedge_part u_part4 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[19:16]), .scan_out(scan_out[19:16]));
  kedge_part u_part5 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[23:20]), .scan_out(scan_out[23:20]));
  kedge_part u_part6 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[27:24]), .scan_out(scan_out[27:24]));
  kedge_part u_part7 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[31:28]), .scan_out(scan_out[31:28]));

  // chain 32
  SDFHx1_ASAP7_75t_R top32_flop0 (.QN(top32_1), .D(low), .SE(scan_en), .SI(scan_in[32]), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out32_buffer (.A(top32_1), .Y(scan_out[32]));

  // chain 33
  SDFHx1_ASAP7_75t_R top33_flop0 (.QN(top33_1), .D(low), .SE(scan_en), .SI(scan_in[33]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top33_flop1 (.QN(top33_2), .D(low), .SE(scan_en), .SI(top33_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out33_buffer (.A(top33_2), .Y(scan_out[33]));

  // chain 34
  SDFHx1_ASAP7_75t_R top34_flop0 (.QN(top34_1), .D(low), .SE(scan_en), .SI(scan_in[34]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top34_flop1 (.QN(top34_2), .D(low), .SE(scan_en), .SI(top34_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out34_buffer (.A(top34_2), .Y(scan_out[34]));

  // chain 35
  SDFHx1_ASAP7_75t_R top35_flop0 (.QN(top35_1), .D(low), .SE(scan_en), .SI(scan_in[35]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top35_flop1 (.QN(top35_2), .D(low), .SE(scan_en), .SI(top35_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out35_buffer (.A(top35_2), .Y(scan_out[35]));

  // chain 36
  SDFHx1_ASAP7_75t_R top36_flop0 (.QN(top36_1), .D(low), .SE(scan_en), .SI(scan_in[36]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top36_flop1 (.QN(top36_2), .D(low), .SE(scan_en), .SI(top36_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out36_buffer (.A(top36_2), .Y(scan_out[36]));

  // chain 37
  SDFHx1_ASAP7_75t_R top37_flop0 (.QN(top37_1), .D(low), .SE(scan_en), .SI(scan_in[37]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top37_flop1 (.QN(top37_2), .D(low), .SE(scan_en), .SI(top37_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out37_buffer (.A(top37_2), .Y(scan_out[37]));

  // chain 38
  SDFHx1_ASAP7_75t_R top38_flop0 (.QN(top38_1), .D(low), .SE(scan_en), .SI(scan_in[38]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top38_flop1 (.QN(top38_2), .D(low), .SE(scan_en), .SI(top38_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out38_buffer (.A(top38_2), .Y(scan_out[38]));

  // chain 39
  SDFHx1_ASAP7_75t_R top39_flop0 (.QN(top39_1), .D(low), .SE(scan_en), .SI(scan_in[39]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top39_flop1 (.QN(top39_2), .D(low), .SE(scan_en), .SI(top39_1), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R top39_flop2 (.QN(top39_3), .D(low), .SE(scan_en), .SI(top39_2), .CLK(core_clk));
  BUFx2_ASAP7_75t_R scan_out39_buffer (.A(top39_3), .Y(scan_out[39]));

  // ref_clk chain
  SDFHx1_ASAP7_75t_R ref_flop0 (.QN(ref_1), .D(low), .SE(scan_en), .SI(scan_ref_in), .CLK(ref_clk));
  SDFHx1_ASAP7_75t_R ref_flop1 (.QN(ref_2), .D(low), .SE(scan_en), .SI(ref_1), .CLK(ref_clk));
  BUFx2_ASAP7_75t_R scan_ref_out_buffer (.A(ref_2), .Y(scan_ref_out));
endmodule
