// ============================================================================
// bwca_lane_cmul.sv : two-stage complex multiply with weight addend
// ============================================================================

module bwca_lane_cmul (
  input  logic               clk,
  input  logic               stage1_load,
  input  logic               stage2_load,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [18:0] b_im,
  input  logic signed [22:0] w_re,
  input  logic signed [22:0] w_im,
  output logic signed [42:0] p_re,
  output logic signed [42:0] p_im
);

  // ---------------------------------------------------------------- partial products
  // p = a b + w 2^14 in 43-bit two's complement. The real part subtracts
  // a_im b_im by negating its Booth digits.
  logic signed [18:0] b_re_wide;

  assign b_re_wide = 19'(b_re);

  logic [10:0][42:0] rows_rr;
  logic [10:0][42:0] rows_ii;
  logic [10:0][42:0] rows_ri;
  logic [10:0][42:0] rows_ir;

  bwca_lane_booth u_booth_rr (.a(a_re), .b(b_re_wide), .negate(1'b0), .rows(rows_rr));
  bwca_lane_booth u_booth_ii (.a(a_im), .b(b_im),      .negate(1'b1), .rows(rows_ii));
  bwca_lane_booth u_booth_ri (.a(a_re), .b(b_im),      .negate(1'b0), .rows(rows_ri));
  bwca_lane_booth u_booth_ir (.a(a_im), .b(b_re_wide), .negate(1'b0), .rows(rows_ir));

  // ---------------------------------------------------------------- stage 1
  logic [42:0] sum_re, carry_re;
  logic [42:0] sum_im, carry_im;

  bwca_lane_csa #(.ROWS(23), .WIDTH(43)) u_tree_re (
    .rows  ({rows_rr, rows_ii, 43'(w_re) << 14}),
    .sum   (sum_re),
    .carry (carry_re)
  );

  bwca_lane_csa #(.ROWS(23), .WIDTH(43)) u_tree_im (
    .rows  ({rows_ri, rows_ir, 43'(w_im) << 14}),
    .sum   (sum_im),
    .carry (carry_im)
  );

  logic [42:0] sum_re_q, carry_re_q;
  logic [42:0] sum_im_q, carry_im_q;

  always_ff @(posedge clk) begin
    if (stage1_load) begin
      sum_re_q   <= sum_re;
      carry_re_q <= carry_re;
      sum_im_q   <= sum_im;
      carry_im_q <= carry_im;
    end
  end

  // ---------------------------------------------------------------- stage 2
  always_ff @(posedge clk) begin
    if (stage2_load) begin
      p_re <= sum_re_q + carry_re_q;
      p_im <= sum_im_q + carry_im_q;
    end
  end

endmodule
