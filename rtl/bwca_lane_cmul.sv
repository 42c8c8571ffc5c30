// ============================================================================
// bwca_lane_cmul.sv : three-stage complex multiply-accumulate
// ============================================================================

module bwca_lane_cmul (
  input  logic               clk,
  input  logic               operand_load,
  input  logic               stage1_load,
  input  logic               stage2_load,
  input  logic               update,
  input  logic               accumulate,
  input  logic               bias,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic        [3:0]  b_shift,
  input  logic signed [22:0] w_re,
  input  logic signed [22:0] w_im,
  output logic signed [28:0] p_re_high,
  output logic signed [28:0] p_im_high
);

  // ---------------------------------------------------------------- Booth digits
  // An update forms e conj(k) + w 2^(14-S) for k = b 2^S, and the output is
  // shifted by 14-S. A product forms w 2^14 - a b, so the products of an
  // element accumulate to x 2^20 - y when x arrives on w.
  // Signs are set by negating Booth digits, so no operand is negated. The
  // digits are encoded ahead of the operand registers.
  localparam int DIGITS = 9;

  logic [2*DIGITS:0] b_re_ext;
  logic [2*DIGITS:0] b_im_ext;
  logic [DIGITS-1:0] re_one, re_two, re_neg;
  logic [DIGITS-1:0] im_one, im_two, im_neg;

  assign b_re_ext = {b_re, 1'b0};
  assign b_im_ext = {b_im, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_encode
    logic [2:0] re_triple;
    logic [2:0] im_triple;

    assign re_triple = b_re_ext[2*i+2:2*i];
    assign im_triple = b_im_ext[2*i+2:2*i];
    assign re_one[i] = re_triple[1] ^ re_triple[0];
    assign re_two[i] = (re_triple[2] & !re_triple[1] & !re_triple[0]) | (!re_triple[2] & re_triple[1] & re_triple[0]);
    assign re_neg[i] = re_triple[2] ^ !update;
    assign im_one[i] = im_triple[1] ^ im_triple[0];
    assign im_two[i] = (im_triple[2] & !im_triple[1] & !im_triple[0]) | (!im_triple[2] & im_triple[1] & im_triple[0]);
    assign im_neg[i] = im_triple[2];
  end

  // ---------------------------------------------------------------- operands
  logic signed [23:0] a_re_q, a_im_q;
  logic signed [22:0] w_re_q, w_im_q;
  logic [DIGITS-1:0]  re_one_q, re_two_q, re_neg_q;
  logic [DIGITS-1:0]  im_one_q, im_two_q, im_neg_q;
  logic [3:0]         shift_q;
  logic               accumulate_q;
  logic               bias_q;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      a_re_q       <= a_re;
      a_im_q       <= a_im;
      w_re_q       <= w_re;
      w_im_q       <= w_im;
      re_one_q     <= re_one;
      re_two_q     <= re_two;
      re_neg_q     <= re_neg;
      im_one_q     <= im_one;
      im_two_q     <= im_two;
      im_neg_q     <= im_neg;
      shift_q      <= b_shift;
      accumulate_q <= accumulate;
      bias_q       <= bias;
    end
  end

  // ---------------------------------------------------------------- partial products
  // rr and ir take b_re, ii and ri take b_im; ri is always negated
  logic [DIGITS-1:0][42:0] rows_rr;
  logic [DIGITS-1:0][42:0] rows_ii;
  logic [DIGITS-1:0][42:0] rows_ri;
  logic [DIGITS-1:0][42:0] rows_ir;
  logic [DIGITS-1:0]       ri_neg_q;

  assign ri_neg_q = ~im_neg_q;

  bwca_lane_booth u_booth_rr (.a(a_re_q), .one(re_one_q), .two(re_two_q), .neg(re_neg_q), .rows(rows_rr));
  bwca_lane_booth u_booth_ii (.a(a_im_q), .one(im_one_q), .two(im_two_q), .neg(im_neg_q), .rows(rows_ii));
  bwca_lane_booth u_booth_ri (.a(a_re_q), .one(im_one_q), .two(im_two_q), .neg(ri_neg_q), .rows(rows_ri));
  bwca_lane_booth u_booth_ir (.a(a_im_q), .one(re_one_q), .two(re_two_q), .neg(re_neg_q), .rows(rows_ir));

  // Sign-extension constant of two products, each -2^25 (4^0 + ... + 4^8),
  // with the +1 of both top digits in its free low bits
  function automatic logic [42:0] sign_constant();
    logic [42:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (43'(2) << (25 + 2 * i));
    end
    return value;
  endfunction

  logic [42:0] top_re_row;
  logic [42:0] top_im_row;

  assign top_re_row = sign_constant()
                    | (43'(re_neg_q[DIGITS-1] ^ im_neg_q[DIGITS-1]) << (2 * DIGITS - 2))
                    | (43'(re_neg_q[DIGITS-1] & im_neg_q[DIGITS-1]) << (2 * DIGITS - 1));
  assign top_im_row = sign_constant()
                    | (43'(ri_neg_q[DIGITS-1] ^ re_neg_q[DIGITS-1]) << (2 * DIGITS - 2))
                    | (43'(ri_neg_q[DIGITS-1] & re_neg_q[DIGITS-1]) << (2 * DIGITS - 1));

  // ---------------------------------------------------------------- stage 1
  // The tree stops at three rows, its last level is in stage 2. The running
  // sum re-enters in that form. The bias 2^15 - 1 turns the later floor of
  // x 2^20 - y into x 2^5 - floor(y 2^-15), and sits below the lowest bit of
  // w, which is zero when it is used.
  logic [2:0][42:0] part_re_q;
  logic [2:0][42:0] part_im_q;
  logic [42:0]      bias_row;

  assign bias_row = bias_q ? 43'h7fff : 43'h0;

  // The weight row passes the first two levels, as it comes through a shifter
  logic [3:0] weight_offset;

  assign weight_offset = 4'd14 - shift_q;

  logic [22:0][42:0] tree_re;
  logic [22:0][42:0] tree_im;

  for (genvar i = 0; i < DIGITS; i++) begin : g_rows
    assign tree_re[2*i]   = rows_rr[i];
    assign tree_re[2*i+1] = rows_ii[i];
    assign tree_im[2*i]   = rows_ri[i];
    assign tree_im[2*i+1] = rows_ir[i];
  end

  assign tree_re[18]    = top_re_row;
  assign tree_im[18]    = top_im_row;
  assign tree_re[21:19] = accumulate_q ? part_re_q : '0;
  assign tree_im[21:19] = accumulate_q ? part_im_q : '0;
  assign tree_re[22]    = (43'(w_re_q) << weight_offset) | bias_row;
  assign tree_im[22]    = (43'(w_im_q) << weight_offset) | bias_row;

  logic [2:0][42:0] part_re;
  logic [2:0][42:0] part_im;

  bwca_lane_csa #(.ROWS(23), .OUTPUTS(3), .WIDTH(43)) u_tree_re (
    .rows   (tree_re),
    .result (part_re)
  );

  bwca_lane_csa #(.ROWS(23), .OUTPUTS(3), .WIDTH(43)) u_tree_im (
    .rows   (tree_im),
    .result (part_im)
  );

  logic [3:0] shift_1;

  always_ff @(posedge clk) begin
    if (stage1_load) begin
      part_re_q <= part_re;
      part_im_q <= part_im;
      shift_1   <= shift_q;
    end
  end

  // ---------------------------------------------------------------- stage 2
  logic [1:0][42:0] last_re;
  logic [1:0][42:0] last_im;

  bwca_lane_csa #(.ROWS(3), .OUTPUTS(2), .WIDTH(43)) u_last_re (
    .rows   (part_re_q),
    .result (last_re)
  );

  bwca_lane_csa #(.ROWS(3), .OUTPUTS(2), .WIDTH(43)) u_last_im (
    .rows   (part_im_q),
    .result (last_im)
  );

  logic signed [42:0] sum_re_q;
  logic signed [42:0] sum_im_q;
  logic        [3:0]  shift_2;

  always_ff @(posedge clk) begin
    if (stage2_load) begin
      sum_re_q <= last_re[0] + last_re[1];
      sum_im_q <= last_im[0] + last_im[1];
      shift_2  <= shift_1;
    end
  end

  // ---------------------------------------------------------------- output
  // Only floor(p / 2^(14-S)) leaves the multiplier, clamped to 29 bits
  function automatic logic signed [28:0] high_part(input logic signed [42:0] sum,
                                                   input logic [3:0] shift);
    logic signed [42:0] shifted;
    shifted = sum >>> (4'd14 - shift);
    if (shifted[42:28] == {15{shifted[42]}}) begin
      return shifted[28:0];
    end
    return {shifted[42], {28{!shifted[42]}}};
  endfunction

  assign p_re_high = high_part(sum_re_q, shift_2);
  assign p_im_high = high_part(sum_im_q, shift_2);

endmodule
