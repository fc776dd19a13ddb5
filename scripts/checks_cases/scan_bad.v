module scan_bad (clk, rst_n, scan_en, test_mode, d, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input d;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire gated_clk;
  wire low;
  wire [2:0] c0;
  wire [2:0] c1;
  wire [3:0] c2;
  wire [2:0] c3;
  wire stray;
  wire [3:0] end_net;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clk), .ENA(low), .SE(scan_en), .CLK(clk));

  // chain 0 is stitched as reported
  SDFHx1_ASAP7_75t_R f0_0 (.QN(c0[0]), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_SL f0_1 (.QN(c0[1]), .D(c0[0]), .SE(scan_en), .SI(c0[0]), .CLK(gated_clk));
  SDFHx2_ASAP7_75t_L f0_2 (.QN(c0[2]), .D(c0[1]), .SE(scan_en), .SI(c0[1]), .CLK(gated_clk));
  INVx2_ASAP7_75t_R end0 (.A(c0[2]), .Y(end_net[0]));

  // chain 1 skips its last flop, which keeps its input tied low
  SDFHx1_ASAP7_75t_R f1_0 (.QN(c1[0]), .D(d), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f1_1 (.QN(c1[1]), .D(d), .SE(scan_en), .SI(c1[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f1_2 (.QN(c1[2]), .D(d), .SE(scan_en), .SI(low), .CLK(clk));
  BUFx2_ASAP7_75t_R end1 (.A(c1[1]), .Y(end_net[1]));

  // chain 2 ends in an inverter where the report names a buffer
  SDFHx1_ASAP7_75t_R f2_0 (.QN(c2[0]), .D(d), .SE(scan_en), .SI(scan_in[2]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f2_1 (.QN(c2[1]), .D(d), .SE(scan_en), .SI(c2[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f2_2 (.QN(c2[2]), .D(d), .SE(scan_en), .SI(c2[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f2_3 (.QN(c2[3]), .D(d), .SE(scan_en), .SI(c2[2]), .CLK(clk));
  INVx2_ASAP7_75t_R end2 (.A(c2[3]), .Y(end_net[2]));

  // chain 3 has a flop whose scan enable is tied low, so it captures its data input
  SDFHx1_ASAP7_75t_R f3_0 (.QN(c3[0]), .D(d), .SE(scan_en), .SI(scan_in[3]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f3_1 (.QN(c3[1]), .D(d), .SE(low), .SI(c3[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R f3_2 (.QN(c3[2]), .D(d), .SE(scan_en), .SI(c3[1]), .CLK(clk));
  INVx2_ASAP7_75t_R end3 (.A(c3[2]), .Y(end_net[3]));

  // a scan flop on no chain
  SDFHx1_ASAP7_75t_R f_stray (.QN(stray), .D(d), .SE(scan_en), .SI(low), .CLK(clk));

  assign scan_out = end_net;
endmodule
