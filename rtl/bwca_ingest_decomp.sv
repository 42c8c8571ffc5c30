// ============================================================================
// bwca_ingest_decomp.sv : block floating point to 16-bit samples
// ============================================================================

module bwca_ingest_decomp (
  input  logic [71:0]  mantissas,
  input  logic [2:0]   exponent,
  output logic [127:0] samples
);

  // Mantissa 0 sits in the top bits of the string. Even mantissas are I, odd
  // ones Q, and each RE packs I low and Q high.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [8:0]  mantissa;
      logic [15:0] extended;

      mantissa = mantissas[71 - 9*k -: 9];
      extended = {{7{mantissa[8]}}, mantissa};
      samples[16*k +: 16] = extended << exponent;
    end
  end

endmodule
