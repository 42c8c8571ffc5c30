// ============================================================================
// bwca_gain_div.sv : radix-2 restoring reciprocal of gamma
// ============================================================================

module bwca_gain_div #(
  parameter int G_WIDTH = 42
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic [G_WIDTH-1:0] gamma,
  output logic [16:0]        recip,
  output logic               busy
);

  localparam int QUOTIENT_BITS = 17;
  localparam logic signed [G_WIDTH-1:0] GAMMA_FLOOR = G_WIDTH'(262144);

  logic [G_WIDTH-1:0] divisor;
  logic [G_WIDTH-1:0] remainder;
  logic [16:0]        quotient;
  logic [4:0]         remaining;

  // ---------------------------------------------------------------- iteration
  // 2^35 / G leaves 17 quotient bits once the partial remainder starts at
  // 2^18, which is below every divisor that is not saturated.
  logic [G_WIDTH:0]   shifted;
  logic [G_WIDTH+1:0] difference;
  logic               fits;

  assign shifted    = {remainder, 1'b0};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign fits       = !difference[G_WIDTH+1];

  always_ff @(posedge clk) begin
    if (load) begin
      divisor   <= gamma;
      remainder <= G_WIDTH'(262144);
    end else if (busy) begin
      remainder <= fits ? difference[G_WIDTH-1:0] : shifted[G_WIDTH-1:0];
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
