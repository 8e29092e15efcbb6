// ============================================================================
// vt_share_slvt.v : netlist with three SLVT cells in eight
// ============================================================================

module vt_share_slvt (input a, input clk, output y);
  wire n1, n2, n3, n4, n5, n6;
  INVx1_ASAP7_75t_SL     u_0 (.A(a),  .Y(n1));
  INVx1_ASAP7_75t_R      u_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL     u_2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L      u_3 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R      u_4 (.A(n4), .Y(n5));
  NAND2xp5_ASAP7_75t_SL  u_5 (.A(n5), .B(a), .Y(n6));
  DFFHQNx1_ASAP7_75t_R   u_6 (.CLK(clk), .D(n6), .QN(y));
  TAPCELL_ASAP7_75t_R    u_7 ();
  FILLER_ASAP7_75t_R     u_8 ();
  BUFx2_ASAP7_75t_R      u_9 (.A(n6), .Y());
endmodule
