// ============================================================================
// bwca_gain.sv : RLS gain recursion on four shared multipliers
// ============================================================================

module bwca_gain (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         first,
  input  logic [127:0] u_in,
  input  logic [17:0]  lambda,
  input  logic [16:0]  ilambda,
  input  logic [25:0]  delta,
  output logic [127:0] u_out,
  output logic [159:0] k_out
);

  import bwca_pkg::*;

  localparam int LANES   = NUM_LAYERS;
  localparam int A_W     = P_W;
  localparam int ACC_W   = 73;
  localparam int KRAW_W  = 34;
  localparam int K_DELAY = GAIN_K_OUT - GAIN_U_OUT;

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Issue cycles relative to start. Lane m works on row m of P. A result is
  // written at the end of the cycle two after the issue of its last product.
  localparam int PI_ISSUE    = 2;    // 16 cycles, real parts then imaginary
  localparam int GAMMA_ISSUE = 20;   // 2 cycles
  localparam int LP_ISSUE    = 22;   // 2 cycles
  localparam int Q_ISSUE     = 24;   // 4 cycles, one owned word each
  localparam int K_ISSUE     = 42;   // 2 cycles, recip ready from cycle 41
  localparam int P_ISSUE     = 47;   // 8 cycles, two per owned word, after both k parts
  localparam int IDLE_ISSUE  = 127;

  // ==========================================================================
  // Operand and result codes
  // ==========================================================================
  typedef enum logic [3:0] {
    A_ROW0, A_ROW1, A_ROW2, A_ROW3, A_ROW4, A_ROW5, A_ROW6, A_ROW7,
    A_PI_REAL, A_PI_IMAG, A_LP_REAL, A_LP_IMAG, A_LP_BUS
  } a_source_t;

  typedef enum logic [2:0] {
    B_U_REAL, B_U_IMAG, B_ILAMBDA, B_RECIP, B_K_REAL, B_K_IMAG, B_K_BUS
  } b_source_t;

  typedef enum logic [1:0] {
    PRESET_ZERO, PRESET_LAMBDA, PRESET_WORD
  } preset_t;

  typedef enum logic [3:0] {
    POST_NONE, POST_PI_REAL, POST_PI_IMAG, POST_GAMMA, POST_LP_REAL,
    POST_LP_IMAG, POST_Q, POST_K_REAL, POST_K_IMAG, POST_P
  } post_t;

  // ==========================================================================
  // P layout
  // ==========================================================================
  // Words 0 to 3 hold the diagonal, 4 to 9 the real and 10 to 15 the
  // imaginary parts of (0,1) (0,2) (0,3) (1,2) (1,3) (2,3).
  function automatic int pair_index(int row, int column);
    int low;
    int high;
    low  = row < column ? row : column;
    high = row < column ? column : row;
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  function automatic int row_word(int lane, int column, int part);
    if (column == lane) begin
      return lane;
    end
    return (part != 0 ? 10 : 4) + pair_index(lane, column);
  endfunction

  // Owned word k of lane m is written by that lane. Word 0 is the diagonal,
  // word k > 0 the real part of (m, k) if k > m, else the imaginary part of
  // (k-1, m). Each lane so owns four words, all of them in its own row.
  function automatic int owned_column(int lane, int word);
    if (word == 0) begin
      return lane;
    end
    return word > lane ? word : word - 1;
  endfunction

  function automatic int owned_part(int lane, int word);
    return (word != 0 && word <= lane) ? 1 : 0;
  endfunction

  function automatic int owned_word(int lane, int word);
    return row_word(lane, owned_column(lane, word), owned_part(lane, word));
  endfunction

  // ==========================================================================
  // Sequence counter
  // ==========================================================================
  // issue is the cycle, counted from start, whose operands load at the end
  // of the current cycle.
  logic [6:0]         issue;
  logic               first_flag;
  logic               guard_flag;
  logic [K_DELAY-1:0] k_delay;
  logic               u_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 7'(IDLE_ISSUE);
    end else if (start) begin
      issue <= 7'(PI_ISSUE);
    end else if (issue != 7'(IDLE_ISSUE)) begin
      issue <= issue + 7'd1;
    end
  end

  // P keeps its guard bits for a delta below 2^-10. From 2^-10 up, Q and P'
  // are floored at 2^-20, so that P holds what Q25.20 held and the results
  // of those configurations stay as they were.
  always_ff @(posedge clk) begin
    if (start) begin
      first_flag <= first;
      guard_flag <= delta < DELTA_W'(P_GUARD_DELTA);
    end
  end

  // u_out loads at the end of cycle GAIN_U_OUT - 1. k_out loads K_DELAY
  // cycles later, which can fall after the next start, so it is timed by a
  // delay line and not by the counter.
  assign u_load = issue == 7'(GAIN_U_OUT);

  always_ff @(posedge clk) begin
    if (rst) begin
      k_delay <= '0;
    end else begin
      k_delay <= {k_delay[K_DELAY-2:0], u_load};
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [P_W-1:0]    p_word     [16];
  logic [31:0]       u_ring     [LANES];
  logic [PI_W-1:0]   pi_real    [LANES];
  logic [PI_W-1:0]   pi_imag    [LANES];
  logic [PI_W-1:0]   lp_real    [LANES];
  logic [PI_W-1:0]   lp_imag    [LANES];
  logic [KRAW_W-1:0] k_raw_real [LANES];
  logic [K_W-1:0]    k_real     [LANES];
  logic [K_W-1:0]    k_imag     [LANES];
  logic [KS_W-1:0]   k_shift    [LANES];
  logic [16:0]       recip;

  // u rotates by one layer every second pi cycle and is home again after
  // eight steps, in time for gamma and u_out.
  logic u_rotate;

  assign u_rotate = issue >= 7'(PI_ISSUE + 1) && issue <= 7'(PI_ISSUE + 15) && issue[0];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (start) begin
        u_ring[l] <= u_in[32*l +: 32];
      end else if (u_rotate) begin
        u_ring[l] <= u_ring[(l + 1) % LANES];
      end
    end
  end

  // ==========================================================================
  // Control decode
  // ==========================================================================
  a_source_t   a_source     [LANES];
  b_source_t   b_source     [LANES];
  logic        zero_next    [LANES];
  logic        negate_next  [LANES];
  logic        restart_next [LANES];
  preset_t     preset_next  [LANES];
  logic [1:0]  word_next    [LANES];
  logic [KS_W-1:0] shift_next [LANES];
  post_t       post_next    [LANES];
  logic [PI_W-1:0] lp_bus;
  logic [17:0]     k_bus;

  always_comb begin
    int offset;
    int step;
    int column;
    int part;
    int rail;
    int imaginary;
    int half;

    offset    = 0;
    step      = 0;
    column    = 0;
    part      = 0;
    rail      = 0;
    imaginary = 0;
    half      = 0;
    for (int m = 0; m < LANES; m++) begin
      a_source[m]     = A_ROW0;
      b_source[m]     = B_U_REAL;
      zero_next[m]    = 1'b1;
      negate_next[m]  = 1'b0;
      restart_next[m] = 1'b0;
      preset_next[m]  = PRESET_ZERO;
      word_next[m]    = 2'd0;
      shift_next[m]   = '0;
      post_next[m]    = POST_NONE;

      // pi = P u, one column of row m per two cycles
      if (int'(issue) >= PI_ISSUE && int'(issue) < PI_ISSUE + 16) begin
        offset    = int'(issue) - PI_ISSUE;
        rail      = offset % 2;
        imaginary = offset / 8;
        column    = (m + offset / 2) % LANES;
        part      = rail ^ imaginary;

        a_source[m]     = a_source_t'(2 * column + part);
        b_source[m]     = rail != 0 ? B_U_IMAG : B_U_REAL;
        zero_next[m]    = (part != 0 && column == m) || (first_flag && column != m);
        negate_next[m]  = imaginary == 0 ? (rail != 0 && column > m)
                                         : (rail == 0 && column < m);
        restart_next[m] = offset % 8 == 0;
        if (offset == 7) begin
          post_next[m] = POST_PI_REAL;
        end else if (offset == 15) begin
          post_next[m] = POST_PI_IMAG;
        end
      end

      // gamma, one partial sum per lane
      if (int'(issue) == GAMMA_ISSUE) begin
        a_source[m]     = A_PI_REAL;
        b_source[m]     = B_U_REAL;
        zero_next[m]    = 1'b0;
        restart_next[m] = 1'b1;
        preset_next[m]  = m == 0 ? PRESET_LAMBDA : PRESET_ZERO;
      end
      if (int'(issue) == GAMMA_ISSUE + 1) begin
        a_source[m]  = A_PI_IMAG;
        b_source[m]  = B_U_IMAG;
        zero_next[m] = 1'b0;
        post_next[m] = POST_GAMMA;
      end

      // lp and q while the divider runs
      if (int'(issue) == LP_ISSUE || int'(issue) == LP_ISSUE + 1) begin
        a_source[m]     = int'(issue) == LP_ISSUE ? A_PI_REAL : A_PI_IMAG;
        b_source[m]     = B_ILAMBDA;
        zero_next[m]    = 1'b0;
        restart_next[m] = 1'b1;
        post_next[m]    = int'(issue) == LP_ISSUE ? POST_LP_REAL : POST_LP_IMAG;
      end
      if (int'(issue) >= Q_ISSUE && int'(issue) < Q_ISSUE + 4) begin
        step = int'(issue) - Q_ISSUE;

        a_source[m]     = a_source_t'(2 * owned_column(m, step) + owned_part(m, step));
        b_source[m]     = B_ILAMBDA;
        zero_next[m]    = first_flag && step != 0;
        restart_next[m] = 1'b1;
        word_next[m]    = 2'(step);
        post_next[m]    = POST_Q;
      end

      // k = r pi
      if (int'(issue) == K_ISSUE || int'(issue) == K_ISSUE + 1) begin
        a_source[m]     = int'(issue) == K_ISSUE ? A_PI_REAL : A_PI_IMAG;
        b_source[m]     = B_RECIP;
        zero_next[m]    = 1'b0;
        restart_next[m] = 1'b1;
        post_next[m]    = int'(issue) == K_ISSUE ? POST_K_REAL : POST_K_IMAG;
      end

      // P' = Q - k lp^H with k = K 2^S and lp taken to the P_GUARD further
      // fraction bits of P, subtracted from a preset of
      // Q 2^(14-S) + 2^(14-S) - 1 so that the floor of the product sum
      // comes out of a single shift. S is that of the k in use.
      if (int'(issue) >= P_ISSUE && int'(issue) < P_ISSUE + 8) begin
        offset = int'(issue) - P_ISSUE;
        step   = offset / 2;
        half   = offset % 2;

        zero_next[m]    = 1'b0;
        restart_next[m] = half == 0;
        preset_next[m]  = PRESET_WORD;
        word_next[m]    = 2'(step);
        post_next[m]    = half != 0 ? POST_P : POST_NONE;
        if (step == 0 || step <= m) begin
          a_source[m] = half != 0 ? A_LP_IMAG : A_LP_REAL;
        end else begin
          a_source[m] = A_LP_BUS;
        end
        if (step == 0 || step > m) begin
          b_source[m]    = half != 0 ? B_K_IMAG : B_K_REAL;
          negate_next[m] = 1'b1;
          shift_next[m]  = k_shift[m];
        end else begin
          b_source[m]    = B_K_BUS;
          negate_next[m] = half == 0;
          shift_next[m]  = k_shift[step - 1];
        end
      end
    end
  end

  // In step s of P' the lp bus carries lp of layer s to the lanes below s,
  // and the k bus carries k of layer s-1, imaginary part first, to lane s
  // and the lanes above it.
  always_comb begin
    int offset;
    int step;
    offset = 0;
    step   = 0;
    lp_bus = '0;
    k_bus  = '0;
    if (int'(issue) >= P_ISSUE + 2 && int'(issue) < P_ISSUE + 8) begin
      offset = int'(issue) - P_ISSUE;
      step   = offset / 2;
      lp_bus = offset % 2 != 0 ? lp_imag[step] : lp_real[step];
      k_bus  = offset % 2 != 0 ? k_real[step - 1] : k_imag[step - 1];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [ACC_W-1:0] accumulator [LANES];
  logic [A_W-1:0]   result      [LANES];
  post_t            post_result;

  for (genvar m = 0; m < LANES; m++) begin : g_lane

    // ------------------------------------------------------------ operands
    logic [A_W-1:0] row_entry [8];
    logic [A_W-1:0] a_next;
    logic [17:0]    b_next;

    always_comb begin
      for (int e = 0; e < 8; e++) begin
        row_entry[e] = p_word[row_word(m, e / 2, e % 2)];
      end
      // P starts at delta I, with delta (Q5.20) taken to Q25.28
      if (first_flag) begin
        row_entry[2 * m] = A_W'($signed({delta, P_GUARD'(0)}));
      end
    end

    always_comb begin
      case (a_source[m])
        A_PI_REAL: a_next = A_W'($signed(pi_real[m]));
        A_PI_IMAG: a_next = A_W'($signed(pi_imag[m]));
        A_LP_REAL: a_next = A_W'($signed({lp_real[m], P_GUARD'(0)}));
        A_LP_IMAG: a_next = A_W'($signed({lp_imag[m], P_GUARD'(0)}));
        A_LP_BUS:  a_next = A_W'($signed({lp_bus, P_GUARD'(0)}));
        default:   a_next = row_entry[a_source[m][2:0]];
      endcase
    end

    always_comb begin
      case (b_source[m])
        B_U_REAL:  b_next = 18'($signed(u_ring[m][15:0]));
        B_U_IMAG:  b_next = 18'($signed(u_ring[m][31:16]));
        B_ILAMBDA: b_next = {1'b0, ilambda};
        B_RECIP:   b_next = {1'b0, recip};
        B_K_REAL:  b_next = 18'($signed(k_real[m]));
        B_K_IMAG:  b_next = 18'($signed(k_imag[m]));
        default:   b_next = k_bus;
      endcase
    end

    // ------------------------------------------------------------ stage 1
    logic [A_W-1:0]   a_operand;
    logic [17:0]      b_operand;
    logic             negate;
    logic             zero;
    logic             restart_issue;
    logic [1:0]       word_issue;
    logic [KS_W-1:0]  shift_issue;
    post_t            post_issue;
    logic [P_W-1:0]   own_word;
    logic [ACC_W-1:0] preset_next_value;
    logic [ACC_W-1:0] preset_value;
    logic [ACC_W-1:0] sum_word;
    logic [ACC_W-1:0] carry_word;

    // Preset of a restart, formed with the operands. For P' it is
    // Q 2^(14-S) + 2^(14-S) - 1, which is (Q 2^14 + 2^14 - 1) >> S. Without
    // the guard bits Q's low P_GUARD bits are 0 and the preset is
    // Q 2^(14-S) + 2^(22-S) - 1, so that P' floored at 2^-20 comes out of
    // the same shift once its low P_GUARD bits are dropped.
    always_comb begin
      own_word = p_word[owned_word(m, 0)];
      for (int k = 1; k < 4; k++) begin
        if (int'(word_next[m]) == k) begin
          own_word = p_word[owned_word(m, k)];
        end
      end
    end

    always_comb begin
      case (restart_next[m] ? preset_next[m] : PRESET_ZERO)
        PRESET_LAMBDA: preset_next_value = ACC_W'(lambda) << 18;
        PRESET_WORD:   preset_next_value = ACC_W'($signed({own_word[P_W-1:P_GUARD],
                                                           own_word[P_GUARD-1:0] | {P_GUARD{!guard_flag}},
                                                           14'h3fff}) >>> shift_next[m]);
        default:       preset_next_value = '0;
      endcase
    end

    always_ff @(posedge clk) begin
      a_operand     <= a_next;
      b_operand     <= b_next;
      negate        <= negate_next[m];
      zero          <= zero_next[m];
      restart_issue <= restart_next[m];
      word_issue    <= word_next[m];
      shift_issue   <= shift_next[m];
      preset_value  <= preset_next_value;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        post_issue <= POST_NONE;
      end else begin
        post_issue <= post_next[m];
      end
    end

    bwca_gain_booth #(
      .A_WIDTH (A_W),
      .WIDTH   (ACC_W)
    ) u_booth (
      .multiplicand (a_operand),
      .multiplier   (b_operand),
      .negate       (negate),
      .zero         (zero),
      .addend       (preset_value),
      .sum_word     (sum_word),
      .carry_word   (carry_word)
    );

    // ------------------------------------------------------------ stage 2
    logic [ACC_W-1:0] sum_reg;
    logic [ACC_W-1:0] carry_reg;
    logic             restart_acc;
    logic [1:0]       word_acc;
    logic [KS_W-1:0]  shift_acc;
    post_t            post_acc;
    logic [ACC_W-1:0] base;
    logic [ACC_W-1:0] partial_sum;
    logic [ACC_W-1:0] partial_carry;

    always_ff @(posedge clk) begin
      sum_reg     <= sum_word;
      carry_reg   <= carry_word;
      restart_acc <= restart_issue;
      word_acc    <= word_issue;
      shift_acc   <= shift_issue;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        post_acc <= POST_NONE;
      end else begin
        post_acc <= post_issue;
      end
    end

    assign base          = restart_acc ? '0 : accumulator[m];
    assign partial_sum   = base ^ sum_reg ^ carry_reg;
    assign partial_carry = ((base & sum_reg) | (base & carry_reg) | (sum_reg & carry_reg)) << 1;

    always_ff @(posedge clk) begin
      accumulator[m] <= partial_sum + partial_carry;
    end

    // ------------------------------------------------------------ result
    post_t           post_here;
    logic [1:0]      word_here;
    logic [KS_W-1:0] shift_here;
    logic [KRAW_W-1:0] k_raw;
    logic [KS_W-1:0]   k_exponent;

    always_ff @(posedge clk) begin
      word_here  <= word_acc;
      shift_here <= shift_acc;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        post_here <= POST_NONE;
      end else begin
        post_here <= post_acc;
      end
    end

    logic [ACC_W-1:0] p_aligned;

    assign p_aligned = $signed(accumulator[m]) >>> (4'd14 - shift_here);

    always_comb begin
      case (post_here)
        // pi = P u / 2^(15 + P_GUARD), lp = ILAMBDA pi / 2^15, Q = ILAMBDA P / 2^15
        POST_PI_REAL,
        POST_PI_IMAG: result[m] = saturate(accumulator[m], 15 + P_GUARD, PI_W);
        POST_Q:       result[m] = coarse(saturate(accumulator[m], 15, P_W));
        POST_P:       result[m] = coarse(saturate(p_aligned, 0, P_W));
        default:      result[m] = saturate(accumulator[m], 15, PI_W);
      endcase
    end

    // k = R pi / 2^21 exactly, then both parts shifted by the smallest S
    // that leaves them in K_W bits
    assign k_raw = KRAW_W'($signed(accumulator[m]) >>> 21);

    always_comb begin
      logic [KRAW_W-1:0] signs;
      signs      = (k_raw ^ (k_raw << 1)) | (k_raw_real[m] ^ (k_raw_real[m] << 1));
      k_exponent = '0;
      for (int b = K_W; b < KRAW_W; b++) begin
        if (signs[b]) begin
          k_exponent = KS_W'(b - K_W + 1 > KS_MAX ? KS_MAX : b - K_W + 1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (post_here == POST_PI_REAL) begin
        pi_real[m] <= result[m][PI_W-1:0];
      end
      if (post_here == POST_PI_IMAG) begin
        pi_imag[m] <= result[m][PI_W-1:0];
      end
      if (post_here == POST_LP_REAL) begin
        lp_real[m] <= result[m][PI_W-1:0];
      end
      if (post_here == POST_LP_IMAG) begin
        lp_imag[m] <= result[m][PI_W-1:0];
      end
      if (post_here == POST_K_REAL) begin
        k_raw_real[m] <= k_raw;
      end
      if (post_here == POST_K_IMAG) begin
        k_real[m]  <= k_mantissa(k_raw_real[m], k_exponent);
        k_imag[m]  <= k_mantissa(k_raw, k_exponent);
        k_shift[m] <= k_exponent;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_word
      always_ff @(posedge clk) begin
        if ((post_here == POST_Q || post_here == POST_P) && int'(word_here) == k) begin
          p_word[owned_word(m, k)] <= result[m][P_W-1:0];
        end
      end
    end

  end

  assign post_result = g_lane[0].post_here;

  // ==========================================================================
  // Gamma and reciprocal
  // ==========================================================================
  logic [ACC_W-1:0] gamma_sum [2];
  logic [ACC_W-1:0] gamma_carry [2];
  logic [ACC_W-1:0] gamma_total;
  logic             recip_busy;

  assign gamma_sum[0]   = accumulator[0] ^ accumulator[1] ^ accumulator[2];
  assign gamma_carry[0] = ((accumulator[0] & accumulator[1]) | (accumulator[0] & accumulator[2])
                          | (accumulator[1] & accumulator[2])) << 1;
  assign gamma_sum[1]   = gamma_sum[0] ^ gamma_carry[0] ^ accumulator[3];
  assign gamma_carry[1] = ((gamma_sum[0] & gamma_carry[0]) | (gamma_sum[0] & accumulator[3])
                          | (gamma_carry[0] & accumulator[3])) << 1;
  assign gamma_total    = gamma_sum[1] + gamma_carry[1];

  // |G| < 2^40 + 2^21, so G_W bits of the sum hold it exactly
  bwca_gain_div #(
    .G_WIDTH (G_W)
  ) u_div (
    .clk   (clk),
    .rst   (rst),
    .load  (post_result == POST_GAMMA),
    .gamma (gamma_total[15 +: G_W]),
    .recip (recip),
    .busy  (recip_busy)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (u_load) begin
      for (int l = 0; l < LANES; l++) begin
        u_out[32*l +: 32] <= u_ring[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (k_delay[K_DELAY-1]) begin
      for (int l = 0; l < LANES; l++) begin
        k_out[40*l +: 40] <= {k_shift[l], k_imag[l], k_real[l]};
      end
    end
  end

  // ==========================================================================
  // Helpers and checks
  // ==========================================================================
  function automatic logic [A_W-1:0] saturate(input logic [ACC_W-1:0] value,
                                              input int shift, input int width);
    logic [ACC_W-1:0] shifted;
    logic [ACC_W-1:0] upper;
    logic [A_W-1:0]   limit;
    shifted = $signed(value) >>> shift;
    upper   = $signed(shifted) >>> (width - 1);
    if (upper == '0 || upper == '1) begin
      return shifted[A_W-1:0];
    end
    limit = A_W'((64'sd1 <<< (width - 1)) - 1);
    return value[ACC_W-1] ? ~limit : limit;
  endfunction

  function automatic logic [A_W-1:0] coarse(input logic [A_W-1:0] value);
    return guard_flag ? value : {value[A_W-1:P_GUARD], P_GUARD'(0)};
  endfunction

  function automatic logic [K_W-1:0] k_mantissa(input logic [KRAW_W-1:0] value,
                                                input logic [KS_W-1:0] exponent);
    logic [KRAW_W-1:0] shifted;
    logic [KRAW_W-1:0] upper;
    shifted = $signed(value) >>> exponent;
    upper   = $signed(shifted) >>> (K_W - 1);
    if (upper == '0 || upper == '1) begin
      return shifted[K_W-1:0];
    end
    return {value[KRAW_W-1], {(K_W - 1){!value[KRAW_W-1]}}};
  endfunction

`ifndef SYNTHESIS
  // Checks start once a reset has held for four cycles. In gate-level
  // simulation every flop starts at a random value, the reset synchronizer's
  // too, so a single cycle of reset proves nothing.
  logic [2:0] reset_cycles = '0;
  logic       checks_on    = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) reset_cycles <= '0;
    else if (reset_cycles != 3'd4) reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles == 3'd4) checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_on && start) begin
      assert (int'(issue) >= SLOT_CYCLES + 1);
    end
    if (!rst && checks_on && post_result == POST_GAMMA) begin
      assert (!recip_busy);
    end
  end
`endif

endmodule
