// ============================================================================
// bwca_gain_booth.sv : radix-4 Booth 54 x 18 product in carry-save form
// ============================================================================

module bwca_gain_booth #(
  parameter int A_WIDTH = 54,
  parameter int WIDTH   = 73
) (
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [17:0]        multiplier,
  input  logic               negate,
  input  logic               zero,
  input  logic [WIDTH-1:0]   addend,
  output logic [WIDTH-1:0]   sum_word,
  output logic [WIDTH-1:0]   carry_word
);

  localparam int DIGITS = 9;

  // ---------------------------------------------------------------- digits
  // The product is negated by flipping the sign of every digit, which costs
  // nothing here and leaves the accumulator a plain adder.
  logic [DIGITS-1:0] select_one;
  logic [DIGITS-1:0] select_two;
  logic [DIGITS-1:0] negative;
  logic [18:0]       recode;

  assign recode = {multiplier, 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0] group;
      group         = recode[2*k +: 3];
      select_one[k] = !zero && (group[1] ^ group[0]);
      select_two[k] = !zero && ((group == 3'b100) || (group == 3'b011));
      negative[k]   = !zero && (group[2] ^ negate);
    end
  end

  // ---------------------------------------------------------------- rows
  // Row k is the ones' complement of the selected multiple when the digit is
  // negative. Its +1 sits at bit 2k of row k+1, below that row's data, and
  // the +1 of the last digit has a row of its own. Each row carries its sign
  // inverted and unextended, and the last row holds the constant that
  // restores every sign, so the tree sees constants above each row.
  logic [WIDTH-1:0] rows [DIGITS+1];
  logic [A_WIDTH:0] multiple_one;
  logic [A_WIDTH:0] multiple_two;

  assign multiple_one = {multiplicand[A_WIDTH-1], multiplicand};
  assign multiple_two = {multiplicand, 1'b0};

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * k));
    end
    return value;
  endfunction

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      logic [A_WIDTH:0] chosen;
      chosen   = ({(A_WIDTH + 1){select_one[k]}} & multiple_one)
               | ({(A_WIDTH + 1){select_two[k]}} & multiple_two);
      chosen   = chosen ^ {(A_WIDTH + 1){negative[k]}};
      chosen[A_WIDTH] = !chosen[A_WIDTH];
      rows[k]  = WIDTH'(chosen) << (2 * k);
      if (k > 0) begin
        rows[k][2*k-2] = negative[k-1];
      end
    end
    rows[DIGITS]                 = sign_constant();
    rows[DIGITS][2*(DIGITS-1)]   = negative[DIGITS-1];
  end

  // ---------------------------------------------------------------- tree
  // The two outputs add up to the product plus the addend modulo 2^WIDTH,
  // which the accumulator relies on.
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x,
                                                   input logic [WIDTH-1:0] y,
                                                   input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] carry;
    total = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, total};
  endfunction

  // The addend joins at the third level, since it comes through a shifter
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], rows[DIGITS], addend);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2]              = level3[3];

  assign {carry_word, sum_word} = compress(level4[0], level4[1], level4[2]);

endmodule
