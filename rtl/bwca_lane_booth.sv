// ============================================================================
// bwca_lane_booth.sv : radix-4 Booth partial products of a signed product
// ============================================================================

module bwca_lane_booth #(
  parameter int A_WIDTH   = 24,
  parameter int B_WIDTH   = 19,
  parameter int SUM_WIDTH = 43,
  parameter int DIGITS    = (B_WIDTH + 1) / 2
) (
  input  logic signed [A_WIDTH-1:0]     a,
  input  logic signed [B_WIDTH-1:0]     b,
  input  logic                          negate,
  output logic [DIGITS:0][SUM_WIDTH-1:0] rows
);

  // Row i holds digit i times a as {~sign, pattern} at bit 2i. The missing
  // sign extensions add up to the constant in the last row, which also
  // takes the +1 of the top digit when it is negative; the +1 of every
  // other digit sits in the free low bits of the row above.
  localparam int PP_WIDTH = A_WIDTH + 1;

  function automatic logic [SUM_WIDTH-1:0] sign_constant();
    logic [SUM_WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (SUM_WIDTH'(1) << (PP_WIDTH + 2 * i));
    end
    return value;
  endfunction

  logic [2*DIGITS:0]   b_ext;
  logic [DIGITS-1:0]   digit_neg;
  logic [PP_WIDTH-1:0] a_one;
  logic [PP_WIDTH-1:0] a_two;

  assign b_ext = {{(2 * DIGITS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};
  assign a_one = PP_WIDTH'(a);
  assign a_two = {a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]          triple;
    logic                one;
    logic                two;
    logic [PP_WIDTH-1:0] pattern;
    logic [SUM_WIDTH-1:0] row;

    assign triple       = b_ext[2*i+2:2*i];
    assign one          = triple[1] ^ triple[0];
    assign two          = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
    assign digit_neg[i] = triple[2] ^ negate;
    assign pattern      = ({PP_WIDTH{one}} & a_one | {PP_WIDTH{two}} & a_two) ^ {PP_WIDTH{digit_neg[i]}};

    if (i == 0) begin : g_low
      assign row = SUM_WIDTH'({!pattern[PP_WIDTH-1], pattern});
    end else begin : g_high
      assign row = (SUM_WIDTH'({!pattern[PP_WIDTH-1], pattern}) << (2 * i))
                 | (SUM_WIDTH'(digit_neg[i-1]) << (2 * i - 2));
    end

    assign rows[i] = row;
  end

  assign rows[DIGITS] = sign_constant() | (SUM_WIDTH'(digit_neg[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
