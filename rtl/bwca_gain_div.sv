// ============================================================================
// bwca_gain_div.sv : radix-2 restoring reciprocal of gamma
// ============================================================================

module bwca_gain_div (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [31:0] gamma,
  output logic [16:0] recip,
  output logic        busy
);

  localparam int QUOTIENT_BITS = 17;
  localparam logic signed [31:0] GAMMA_FLOOR = 32'sd262144;

  logic [31:0] divisor;
  logic [31:0] remainder;
  logic [16:0] quotient;
  logic [4:0]  remaining;

  // ---------------------------------------------------------------- iteration
  // 2^35 / G leaves 17 quotient bits once the partial remainder starts at
  // 2^18, which is below every divisor that is not saturated.
  logic [32:0] shifted;
  logic [33:0] difference;
  logic        fits;

  assign shifted    = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign fits       = !difference[33];

  always_ff @(posedge clk) begin
    if (load) begin
      divisor   <= gamma;
      remainder <= 32'd262144;
    end else if (busy) begin
      remainder <= fits ? difference[31:0] : shifted[31:0];
      quotient  <= {quotient[15:0], fits};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (load) begin
      remaining <= 5'(QUOTIENT_BITS);
    end else if (busy) begin
      remaining <= remaining - 5'd1;
    end
  end

  assign busy = remaining != '0;

  // ---------------------------------------------------------------- saturation
  // G <= 2^18 covers a negative gamma as well, for which the iteration
  // result is meaningless.
  assign recip = ($signed(divisor) <= GAMMA_FLOOR) ? '1 : quotient;

endmodule
