// ============================================================================
// slvt_over.v : netlist with two SLVT cells among five
// ============================================================================

module slvt_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;

  // Taps are physical only and must not dilute the share
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  TAPCELL_ASAP7_75t_R tap_2 ();
  TAPCELL_ASAP7_75t_R tap_3 ();

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));
endmodule
