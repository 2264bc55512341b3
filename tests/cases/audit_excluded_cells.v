// Bad input for scripts/cell_audit.py: an excluded three-input group, an xp33 cell and a small buffer on a clock net
module audit_bad (clk, a, b, c, d, y, q);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output q;
  wire n1;
  wire n2;
  wire clk_buf;
  AOI31xp67_ASAP7_75t_L u_group (.A1(a), .A2(b), .A3(c), .B(d), .Y(n1));
  NAND2xp33_ASAP7_75t_R u_small (.A(n1), .B(a), .Y(n2));
  BUFx2_ASAP7_75t_L u_clock (.A(clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk_buf), .D(n2), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(n2), .Y(y));
endmodule
