// ============================================================================
// slvt_unreadable.v : netlist with a behavioral statement
// ============================================================================

module slvt_unreadable (clk, a, y);
  input clk;
  input a;
  output y;

  wire n1;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  always @(posedge clk) y <= n1;
endmodule
