// ============================================================================
// slvt_over.v  Netlist with 60% SLVT cells, for the SLVT check
// ============================================================================

module slvt_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_SL     u_inv1  (.A(a),  .Y(n1));
  NAND2xp5_ASAP7_75t_SL  u_nand1 (.A(n1), .B(b),  .Y(n2));
  INVx1_ASAP7_75t_R      u_inv2  (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L   u_nor1  (.A(n3), .B(a),  .Y(n4));
  BUFx2_ASAP7_75t_SL     u_buf1  (.A(n4), .Y(y));
endmodule
