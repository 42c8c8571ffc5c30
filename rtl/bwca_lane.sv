// ============================================================================
// bwca_lane.sv : element lane, error and weight update for eight elements
// ============================================================================

module bwca_lane (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         lane_clk_en,
  output logic         lane_busy,
  input  logic         cap_we,
  input  logic         cap_bank,
  input  logic         cap_half,
  input  logic [7:0]   cap_addr,
  input  logic [127:0] cap_wdata,
  input  logic         obs_valid,
  input  logic         obs_first,
  input  logic         obs_last,
  input  logic         obs_bank,
  input  logic [7:0]   obs_index,
  input  logic [127:0] obs_u,
  input  logic [159:0] obs_k,
  output logic         res_valid,
  output logic [2:0]   res_element,
  output logic [1:0]   res_layer,
  output logic [45:0]  res_weight,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  // ---------------------------------------------------------------- root clock gate
  logic clk_en_q;
  logic clk_lane;

  always_ff @(posedge clk_core) begin
    clk_en_q <= lane_clk_en;
  end

  bwca_clock_gate u_root_gate (
    .clk     (clk_core),
    .en      (clk_en_q),
    .test_en (test_mode),
    .gclk    (clk_lane)
  );

  // ---------------------------------------------------------------- reset
  logic rst;

  always_ff @(posedge clk_lane) begin
    rst <= !rst_core_n;
  end

  // ---------------------------------------------------------------- capture inputs
  logic         cap_write;
  logic         cap_write_bank;
  logic         cap_write_half;
  logic [7:0]   cap_write_addr;
  logic [127:0] cap_write_data;

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      cap_write <= 1'b0;
    end else begin
      cap_write <= cap_we;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (cap_we) begin
      cap_write_bank <= cap_bank;
      cap_write_half <= cap_half;
      cap_write_addr <= cap_addr;
      cap_write_data <= cap_wdata;
    end
  end

  // ---------------------------------------------------------------- observation contexts
  // An observation owns a context for its 72 issue cycles (count 0 to 71,
  // count 0 in the cycle after obs_valid). The next observation takes the
  // other context while element 7 of the last one is still being updated.
  logic [1:0]      ctx_active;
  logic [1:0][6:0] ctx_count;
  logic [1:0]      ctx_first;
  logic [1:0]      ctx_last;
  logic [1:0]      ctx_bank;
  logic [1:0][7:0] ctx_index;
  logic            ctx_new;

  assign ctx_new = ctx_active[0];

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    always_ff @(posedge clk_lane) begin
      if (rst) begin
        ctx_active[c] <= 1'b0;
        ctx_count[c]  <= '0;
      end else if (obs_valid && ctx_new == 1'(c)) begin
        ctx_active[c] <= 1'b1;
        ctx_count[c]  <= '0;
      end else if (ctx_active[c]) begin
        ctx_active[c] <= ctx_count[c] != 7'd71;
        ctx_count[c]  <= ctx_count[c] + 7'd1;
      end
    end

    always_ff @(posedge clk_lane) begin
      if (obs_valid && ctx_new == 1'(c)) begin
        ctx_first[c] <= obs_first;
        ctx_last[c]  <= obs_last;
        ctx_bank[c]  <= obs_bank;
        ctx_index[c] <= obs_index;
      end
    end
  end

  // ---------------------------------------------------------------- held inputs
  logic [127:0] layer_u;
  logic [159:0] gain_in;
  logic [159:0] gain_held;

  always_ff @(posedge clk_lane) begin
    if (obs_valid) begin
      layer_u <= obs_u;
    end
  end

  // obs_k is latched at count 7 and copied at count 11, after the previous
  // observation has read its last gain for element 7
  logic gain_in_load;
  logic gain_hold_load;

  assign gain_in_load   = (ctx_active[0] && ctx_count[0] == 7'd7) || (ctx_active[1] && ctx_count[1] == 7'd7);
  assign gain_hold_load = (ctx_active[0] && ctx_count[0] == 7'd11) || (ctx_active[1] && ctx_count[1] == 7'd11);

  always_ff @(posedge clk_lane) begin
    if (gain_in_load) begin
      gain_in <= obs_k;
    end
    if (gain_hold_load) begin
      gain_held <= gain_in;
    end
  end

  // ---------------------------------------------------------------- issue
  // Products of element j issue at counts 8j to 8j+3 and its updates at
  // 8j+12 to 8j+15. A first observation issues no products, because its
  // weights are zero, so it may follow the previous RB's last observation
  // while element 7 of that one still holds the multiplier.
  logic [1:0] product_hit;
  logic [1:0] update_hit;
  logic [1:0] sample_hit;
  logic [1:0] error_hit;

  for (genvar c = 0; c < 2; c++) begin : g_hit
    assign product_hit[c] = ctx_active[c] && !ctx_count[c][6] && !ctx_count[c][2] && !ctx_first[c];
    assign update_hit[c]  = ctx_active[c] && ctx_count[c][2] && ctx_count[c] >= 7'd12;
    assign sample_hit[c]  = ctx_active[c] && !ctx_count[c][6] && ctx_count[c][2:0] == 3'd2;
    assign error_hit[c]   = ctx_active[c] && ctx_count[c][2:0] == 3'd1 && ctx_count[c] >= 7'd9 && ctx_count[c] <= 7'd65;
  end

  typedef struct packed {
    logic       update;
    logic       first;
    logic       last;
    logic [2:0] element;
    logic [1:0] layer;
  } op_tag_t;

  logic       issue_valid;
  logic       issue_update;
  logic       issue_ctx;
  logic [2:0] issue_slot;
  logic [1:0] issue_layer;
  op_tag_t    issue_tag;

  assign issue_update = |update_hit;
  assign issue_valid  = issue_update || (|product_hit);
  assign issue_ctx    = issue_update ? update_hit[1] : product_hit[1];
  assign issue_slot   = issue_ctx ? ctx_count[1][5:3] : ctx_count[0][5:3];
  assign issue_layer  = issue_ctx ? ctx_count[1][1:0] : ctx_count[0][1:0];

  assign issue_tag.update  = issue_update;
  assign issue_tag.first   = ctx_first[issue_ctx];
  assign issue_tag.last    = ctx_last[issue_ctx];
  assign issue_tag.element = issue_slot - 3'(issue_update);
  assign issue_tag.layer   = issue_layer;

  // ---------------------------------------------------------------- operation pipeline
  // Tag 1 is the weight macro read, tag 2 the operand load, tags 3 and 4
  // the multiplier stages, and tag 5 the product, which is saturated into
  // a new weight or into the error of the element.
  logic    [5:1] op_valid;
  op_tag_t [5:1] op_tag;

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      op_valid <= '0;
    end else begin
      op_valid <= {op_valid[4:1], issue_valid};
    end
  end

  always_ff @(posedge clk_lane) begin
    op_tag[1] <= issue_tag;
    for (int s = 2; s <= 5; s++) begin
      op_tag[s] <= op_tag[s-1];
    end
  end

  // ---------------------------------------------------------------- weight macro
  logic        weight_re;
  logic [4:0]  weight_raddr;
  logic [45:0] weight_rdata;
  logic        weight_we;
  logic [4:0]  weight_waddr;
  logic [45:0] weight_wdata;

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      weight_re <= 1'b0;
    end else begin
      weight_re <= issue_valid && !(issue_tag.update && issue_tag.first);
    end
  end

  always_ff @(posedge clk_lane) begin
    if (issue_valid) begin
      weight_raddr <= {issue_tag.element, issue_tag.layer};
    end
  end

  bwca_rf_32x46 u_weights (
    .clk   (clk_lane),
    .re    (weight_re),
    .raddr (weight_raddr),
    .rdata (weight_rdata),
    .we    (weight_we),
    .waddr (weight_waddr),
    .wdata (weight_wdata)
  );

  // ---------------------------------------------------------------- element samples
  // The sample of element j is read at count 8j+2, in time for the operands
  // of its last product.
  logic        sample_ctx;
  logic [2:0]  sample_element;
  logic [7:0]  sample_index;
  logic        sample_read;
  logic        sample_bank;
  logic        sample_half;
  logic [7:0]  sample_addr;
  logic [1:0]  sample_word;
  logic [31:0] sample;

  assign sample_ctx     = sample_hit[1];
  assign sample_element = sample_ctx ? ctx_count[1][5:3] : ctx_count[0][5:3];
  assign sample_index   = ctx_index[sample_ctx];

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      sample_read <= 1'b0;
    end else begin
      sample_read <= |sample_hit;
    end
  end

  // Address 42 (j mod 4) + 3 s + c/4 equals 42 (j mod 4) + index/4
  always_ff @(posedge clk_lane) begin
    if (|sample_hit) begin
      sample_bank <= ctx_bank[sample_ctx];
      sample_half <= sample_element[2];
      sample_addr <= 8'(7'd42 * sample_element[1:0]) + 8'(sample_index[7:2]);
      sample_word <= sample_index[1:0];
    end
  end

  bwca_lane_capture u_capture (
    .clk         (clk_lane),
    .rst         (rst),
    .write       (cap_write),
    .write_bank  (cap_write_bank),
    .write_half  (cap_write_half),
    .write_addr  (cap_write_addr),
    .write_data  (cap_write_data),
    .read        (sample_read),
    .read_bank   (sample_bank),
    .read_half   (sample_half),
    .read_addr   (sample_addr),
    .read_sample (sample_word),
    .sample      (sample)
  );

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign x_re = sample[15:0];
  assign x_im = sample[31:16];

  // ---------------------------------------------------------------- operands
  logic signed [22:0] weight_re_part;
  logic signed [22:0] weight_im_part;
  logic signed [15:0] u_re_part;
  logic signed [15:0] u_im_part;
  logic signed [17:0] k_re_part;
  logic signed [17:0] k_im_part;
  logic        [3:0]  k_shift_part;
  logic signed [23:0] error_re;
  logic signed [23:0] error_im;

  assign weight_re_part = weight_rdata[22:0];
  assign weight_im_part = weight_rdata[45:23];
  assign u_re_part      = layer_u[32 * op_tag[2].layer +: 16];
  assign u_im_part      = layer_u[32 * op_tag[2].layer + 16 +: 16];
  assign k_re_part      = gain_held[40 * op_tag[2].layer +: 18];
  assign k_im_part      = gain_held[40 * op_tag[2].layer + 18 +: 18];
  assign k_shift_part   = gain_held[40 * op_tag[2].layer + 36 +: 4];

  logic signed [23:0] operand_a_re;
  logic signed [23:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  logic        [3:0]  operand_shift;
  logic signed [22:0] operand_w_re;
  logic signed [22:0] operand_w_im;

  // Products take w and u, and the last of an element also takes x 2^6 on
  // the weight addend. Updates take e, k and the old weight.
  always_comb begin
    if (op_tag[2].update) begin
      operand_a_re  = error_re;
      operand_a_im  = error_im;
      operand_b_re  = k_re_part;
      operand_b_im  = k_im_part;
      operand_shift = k_shift_part;
      operand_w_re  = op_tag[2].first ? 23'sd0 : weight_re_part;
      operand_w_im  = op_tag[2].first ? 23'sd0 : weight_im_part;
    end else begin
      operand_a_re  = 24'(weight_re_part);
      operand_a_im  = 24'(weight_im_part);
      operand_b_re  = 18'(u_re_part);
      operand_b_im  = 18'(u_im_part);
      operand_shift = 4'd0;
      operand_w_re  = (op_tag[2].layer == 2'd3) ? {x_re[15], x_re, 6'd0} : 23'sd0;
      operand_w_im  = (op_tag[2].layer == 2'd3) ? {x_im[15], x_im, 6'd0} : 23'sd0;
    end
  end

  // ---------------------------------------------------------------- complex multiplier
  logic signed [28:0] prod_re;
  logic signed [28:0] prod_im;

  bwca_lane_cmul u_cmul (
    .clk          (clk_lane),
    .operand_load (op_valid[2]),
    .stage1_load  (op_valid[3]),
    .stage2_load  (op_valid[4]),
    .update       (op_tag[2].update),
    .accumulate   (!op_tag[2].update && op_tag[2].layer != 2'd0),
    .bias         (!op_tag[2].update && op_tag[2].layer == 2'd3),
    .a_re         (operand_a_re),
    .a_im         (operand_a_im),
    .b_re         (operand_b_re),
    .b_im         (operand_b_im),
    .b_shift      (operand_shift),
    .w_re         (operand_w_re),
    .w_im         (operand_w_im),
    .p_re_high    (prod_re),
    .p_im_high    (prod_im)
  );

  // ---------------------------------------------------------------- accumulate and update
  function automatic logic signed [22:0] sat23(input logic signed [28:0] value);
    if (value[28:22] == {7{value[28]}}) begin
      return value[22:0];
    end
    return {value[28], {22{!value[28]}}};
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [27:0] value);
    if (value[27:23] == {5{value[27]}}) begin
      return value[23:0];
    end
    return {value[27], {23{!value[27]}}};
  endfunction

  // The fourth product of an element gives x 2^5 - floor(y / 2^15)
  logic signed [23:0] error_sum_re;
  logic signed [23:0] error_sum_im;

  always_ff @(posedge clk_lane) begin
    if (op_valid[5] && !op_tag[5].update && op_tag[5].layer == 2'd3) begin
      error_sum_re <= sat24(prod_re[28:1]);
      error_sum_im <= sat24(prod_im[28:1]);
    end
  end

  logic        new_valid;
  logic        new_last;
  logic [2:0]  new_element;
  logic [1:0]  new_layer;
  logic [45:0] new_weight;

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= op_valid[5] && op_tag[5].update;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (op_valid[5] && op_tag[5].update) begin
      new_last    <= op_tag[5].last;
      new_element <= op_tag[5].element;
      new_layer   <= op_tag[5].layer;
      new_weight  <= {sat23(prod_im), sat23(prod_re)};
    end
  end

  assign weight_we    = new_valid;
  assign weight_waddr = {new_element, new_layer};
  assign weight_wdata = new_weight;

  // ---------------------------------------------------------------- a priori error
  // Loaded at count 8j+9. A first observation has no products, so e = x 2^5.
  logic error_first;

  assign error_first = error_hit[1] ? ctx_first[1] : ctx_first[0];

  always_ff @(posedge clk_lane) begin
    if (|error_hit) begin
      error_re <= error_first ? 24'(x_re) <<< 5 : error_sum_re;
      error_im <= error_first ? 24'(x_im) <<< 5 : error_sum_im;
    end
  end

  // ---------------------------------------------------------------- results
  always_ff @(posedge clk_lane) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= new_valid && new_last;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (new_valid && new_last) begin
      res_element <= new_element;
      res_layer   <= new_layer;
      res_weight  <= new_weight;
    end
  end

  // ---------------------------------------------------------------- busy
  always_ff @(posedge clk_lane) begin
    if (rst) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= obs_valid || (|ctx_active) || (|op_valid) || new_valid;
    end
  end

  // ---------------------------------------------------------------- scan
  // The chains are stitched into the netlist after synthesis
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = '0;

  // ---------------------------------------------------------------- checks
`ifndef SYNTHESIS
  // The checks start once the pin reset has held for four cycles and stay
  // off while it is asserted. In gate-level simulation every flop starts at
  // a random value, so the lane's state means nothing before that. Nothing
  // here reaches synthesis.
  logic [2:0] reset_cycles = '0;
  logic       checks_on    = 1'b0;
  logic       check_off;

  always_ff @(posedge clk_core) begin
    if (rst_core_n) reset_cycles <= '0;
    else if (reset_cycles != 3'd4) reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles == 3'd4) checks_on <= 1'b1;
  end

  assign check_off = !checks_on || rst || !rst_core_n;

  // The held gain stays stable through the four updates of an element, as
  // it is never reloaded while layers 0 to 2 load their operands
  assert property (@(posedge clk_lane) disable iff (check_off)
    !(gain_hold_load && op_valid[2] && op_tag[2].update && op_tag[2].layer != 2'd3));

  // Only a first observation may overlap the last one's element 7 updates
  assert property (@(posedge clk_lane) disable iff (check_off)
    !((|update_hit) && (|product_hit)));

  // Observations start at least 64 cycles apart
  assert property (@(posedge clk_lane) disable iff (check_off)
    !(obs_valid && ((ctx_active[0] && ctx_count[0] < 7'd63) || (ctx_active[1] && ctx_count[1] < 7'd63))));

  // The bank being filled is never the bank analyzed
  assert property (@(posedge clk_lane) disable iff (check_off)
    !(cap_write && sample_read && cap_write_bank == sample_bank && cap_write_half == sample_half));
`endif

endmodule
