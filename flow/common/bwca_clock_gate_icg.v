// ============================================================================
// bwca_clock_gate_icg.v : synthesis view of the clock gate on the kit ICG
// ============================================================================

module bwca_clock_gate (
  input  clk,
  input  en,
  input  test_en,
  output gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
