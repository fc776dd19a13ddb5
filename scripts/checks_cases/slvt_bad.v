module slvt_bad (clk, a, b, y);
  input clk;
  input [1:0] a;
  input b;
  output [1:0] y;
  wire [3:0] n;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  NAND2xp5_ASAP7_75t_SL g0 (.A(a[0]), .B(b), .Y(n[0]));
  NOR2xp33_ASAP7_75t_SL g1 (.A(a[1]), .B(b), .Y(n[1]));
  INVx1_ASAP7_75t_SL g2 (.A(n[0]), .Y(n[2]));
  INVx1_ASAP7_75t_R g3 (.A(n[1]), .Y(n[3]));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n[2]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(n[3]), .QN(y[1]));
  BUFx2_ASAP7_75t_R spare_0 (.A(1'b0), .Y());
  BUFx2_ASAP7_75t_R spare_1 (.A(1'b0), .Y());
  fakeram7_64x28 memory (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(6'd0), .wd_in(28'd0), .rd_out());
endmodule
