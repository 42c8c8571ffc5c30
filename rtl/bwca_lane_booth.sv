// ============================================================================
// bwca_lane_booth.sv : radix-4 Booth partial-product rows
// ============================================================================

module bwca_lane_booth #(
  parameter int A_WIDTH   = 24,
  parameter int DIGITS    = 9,
  parameter int SUM_WIDTH = 43
) (
  input  logic signed [A_WIDTH-1:0]        a,
  input  logic [DIGITS-1:0]                one,
  input  logic [DIGITS-1:0]                two,
  input  logic [DIGITS-1:0]                neg,
  output logic [DIGITS-1:0][SUM_WIDTH-1:0] rows
);

  // Row i holds digit i times a as {~sign, pattern} at bit 2i, so the
  // sign extensions are left to a constant that the user adds once. The +1
  // of a negative digit sits in the free low bits of the row above, and
  // the user adds the +1 of the top digit.
  localparam int PP_WIDTH = A_WIDTH + 1;

  logic [PP_WIDTH-1:0] a_one;
  logic [PP_WIDTH-1:0] a_two;

  assign a_one = PP_WIDTH'(a);
  assign a_two = {a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [PP_WIDTH-1:0] pattern;

    assign pattern = ({PP_WIDTH{one[i]}} & a_one | {PP_WIDTH{two[i]}} & a_two) ^ {PP_WIDTH{neg[i]}};

    if (i == 0) begin : g_low
      assign rows[i] = SUM_WIDTH'({!pattern[PP_WIDTH-1], pattern});
    end else begin : g_high
      assign rows[i] = (SUM_WIDTH'({!pattern[PP_WIDTH-1], pattern}) << (2 * i))
                     | (SUM_WIDTH'(neg[i-1]) << (2 * i - 2));
    end
  end

endmodule
