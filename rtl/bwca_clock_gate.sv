// ============================================================================
// bwca_clock_gate.sv : integrated clock gate, latch and AND
// ============================================================================

module bwca_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_latched;

  always_latch begin
    if (!clk) begin
      en_latched = en | test_en;
    end
  end

  assign gclk = clk & en_latched;

endmodule
