// Bad input for scripts/cell_audit.py: an INVx2 dummy load on a leaf clock net, every cell otherwise approved
module audit_clock_load (clk, apb_clk, scan_en, enable, d, si, q, apb_q);
  input clk;
  input apb_clk;
  input scan_en;
  input enable;
  input d;
  input si;
  output q;
  output apb_q;
  wire clk_root;
  wire clk_gated;
  wire clk_leaf;
  wire apb_leaf;
  wire dummy;
  wire q_n;
  wire apb_q_n;
  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_root), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  BUFx8_ASAP7_75t_L u_leaf (.A(clk_gated), .Y(clk_leaf));
  SDFHx1_ASAP7_75t_L u_flop (.CLK(clk_leaf), .D(d), .SE(scan_en), .SI(si), .QN(q_n));
  INVx2_ASAP7_75t_L u_dummy (.A(clk_leaf), .Y(dummy));
  INVx1_ASAP7_75t_L u_out (.A(q_n), .Y(q));
  INVx4_ASAP7_75t_L u_apb_leaf (.A(apb_clk), .Y(apb_leaf));
  SDFHx1_ASAP7_75t_L u_apb_flop (.CLK(apb_leaf), .D(q_n), .SE(scan_en), .SI(d), .QN(apb_q_n));
  INVx1_ASAP7_75t_L u_apb_out (.A(apb_q_n), .Y(apb_q));
endmodule
