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
  input  logic [143:0] obs_k,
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
  logic [1:0] ctx_active;
  logic [1:0][6:0] ctx_count;
  logic [1:0] ctx_first;
  logic [1:0] ctx_last;
  logic [1:0] ctx_bank;
  logic [1:0][7:0] ctx_index;
  logic       ctx_new;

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
  logic [143:0] gain_in;
  logic [143:0] gain_held;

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

  for (genvar c = 0; c < 2; c++) begin : g_hit
    assign product_hit[c] = ctx_active[c] && !ctx_count[c][6] && !ctx_count[c][2] && !ctx_first[c];
    assign update_hit[c]  = ctx_active[c] && ctx_count[c][2] && ctx_count[c] >= 7'd12;
    assign sample_hit[c]  = ctx_active[c] && !ctx_count[c][6] && ctx_count[c][2:0] == 3'd6;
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
  op_tag_t    issue_tag;

  assign issue_update = |update_hit;
  assign issue_valid  = issue_update || (|product_hit);
  assign issue_ctx    = issue_update ? update_hit[1] : product_hit[1];
  assign issue_slot   = ctx_count[issue_ctx][5:3];

  assign issue_tag.update  = issue_update;
  assign issue_tag.first   = ctx_first[issue_ctx];
  assign issue_tag.last    = ctx_last[issue_ctx];
  assign issue_tag.element = issue_slot - 3'(issue_update);
  assign issue_tag.layer   = ctx_count[issue_ctx][1:0];

  // ---------------------------------------------------------------- operation pipeline
  // Stage 1 reads the weight macro, stage 2 loads the operands, stages 3
  // and 4 multiply, stage 5 accumulates or saturates the new weight.
  logic [5:1] op_valid;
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

  // ---------------------------------------------------------------- operands
  logic signed [22:0] weight_re_part;
  logic signed [22:0] weight_im_part;
  logic signed [15:0] u_re_part;
  logic signed [15:0] u_im_part;
  logic signed [17:0] k_re_part;
  logic signed [17:0] k_im_part;
  logic signed [23:0] error_re;
  logic signed [23:0] error_im;

  assign weight_re_part = weight_rdata[22:0];
  assign weight_im_part = weight_rdata[45:23];
  assign u_re_part      = layer_u[32 * op_tag[2].layer +: 16];
  assign u_im_part      = layer_u[32 * op_tag[2].layer + 16 +: 16];
  assign k_re_part      = gain_held[36 * op_tag[2].layer +: 18];
  assign k_im_part      = gain_held[36 * op_tag[2].layer + 18 +: 18];

  logic signed [23:0] op_a_re;
  logic signed [23:0] op_a_im;
  logic signed [17:0] op_b_re;
  logic signed [18:0] op_b_im;
  logic signed [22:0] op_w_re;
  logic signed [22:0] op_w_im;

  // Products take w and u, updates take e, conj(k) and the old weight
  always_ff @(posedge clk_lane) begin
    if (op_valid[2]) begin
      if (op_tag[2].update) begin
        op_a_re <= error_re;
        op_a_im <= error_im;
        op_b_re <= k_re_part;
        op_b_im <= -19'(k_im_part);
        op_w_re <= op_tag[2].first ? 23'sd0 : weight_re_part;
        op_w_im <= op_tag[2].first ? 23'sd0 : weight_im_part;
      end else begin
        op_a_re <= 24'(weight_re_part);
        op_a_im <= 24'(weight_im_part);
        op_b_re <= 18'(u_re_part);
        op_b_im <= 19'(u_im_part);
        op_w_re <= 23'sd0;
        op_w_im <= 23'sd0;
      end
    end
  end

  // ---------------------------------------------------------------- complex multiplier
  logic signed [42:0] prod_re;
  logic signed [42:0] prod_im;

  bwca_lane_cmul u_cmul (
    .clk         (clk_lane),
    .stage1_load (op_valid[3]),
    .stage2_load (op_valid[4]),
    .a_re        (op_a_re),
    .a_im        (op_a_im),
    .b_re        (op_b_re),
    .b_im        (op_b_im),
    .w_re        (op_w_re),
    .w_im        (op_w_im),
    .p_re        (prod_re),
    .p_im        (prod_im)
  );

  // ---------------------------------------------------------------- accumulate and update
  function automatic logic signed [22:0] sat23(input logic signed [28:0] value);
    if (value[28:22] == {7{value[28]}}) begin
      return value[22:0];
    end
    return {value[28], {22{!value[28]}}};
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [28:0] value);
    if (value[28:23] == {6{value[28]}}) begin
      return value[23:0];
    end
    return {value[28], {23{!value[28]}}};
  endfunction

  logic signed [42:0] sum_re;
  logic signed [42:0] sum_im;

  always_ff @(posedge clk_lane) begin
    if (op_valid[5] && !op_tag[5].update) begin
      if (op_tag[5].layer == 2'd0) begin
        sum_re <= prod_re;
        sum_im <= prod_im;
      end else begin
        sum_re <= sum_re + prod_re;
        sum_im <= sum_im + prod_im;
      end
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
      new_weight  <= {sat23(prod_im[42:14]), sat23(prod_re[42:14])};
    end
  end

  assign weight_we    = new_valid;
  assign weight_waddr = {new_element, new_layer};
  assign weight_wdata = new_weight;

  // ---------------------------------------------------------------- element samples
  // The sample of element j is read at count 8j+6 and meets the complete
  // sum of its products two cycles later.
  logic       sample_ctx;
  logic [2:0] sample_element;
  logic       sample_read;
  logic       sample_bank;
  logic       sample_half;
  logic [7:0] sample_addr;
  logic [1:0] sample_word;
  logic [2:1] sample_valid;
  logic [2:1] sample_first;
  logic       sample_first_read;
  logic [31:0] sample;

  assign sample_ctx   = sample_hit[1];
  assign sample_element = ctx_count[sample_ctx][5:3];

  always_ff @(posedge clk_lane) begin
    if (rst) begin
      sample_read  <= 1'b0;
      sample_valid <= '0;
    end else begin
      sample_read  <= |sample_hit;
      sample_valid <= {sample_valid[1], sample_read};
    end
  end

  // Address 42 (j mod 4) + 3 s + c/4 equals 42 (j mod 4) + index/4
  always_ff @(posedge clk_lane) begin
    if (|sample_hit) begin
      sample_bank       <= ctx_bank[sample_ctx];
      sample_half       <= sample_element[2];
      sample_addr       <= 8'(7'd42 * sample_element[1:0]) + 8'(ctx_index[sample_ctx][7:2]);
      sample_word       <= ctx_index[sample_ctx][1:0];
      sample_first_read <= ctx_first[sample_ctx];
    end
    sample_first <= {sample_first[1], sample_first_read};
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

  // ---------------------------------------------------------------- a priori error
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [27:0] y_re_scaled;
  logic signed [27:0] y_im_scaled;

  assign x_re        = sample[15:0];
  assign x_im        = sample[31:16];
  assign y_re_scaled = sample_first[2] ? 28'sd0 : sum_re[42:15];
  assign y_im_scaled = sample_first[2] ? 28'sd0 : sum_im[42:15];

  always_ff @(posedge clk_lane) begin
    if (sample_valid[2]) begin
      error_re <= sat24((29'(x_re) <<< 5) - 29'(y_re_scaled));
      error_im <= sat24((29'(x_im) <<< 5) - 29'(y_im_scaled));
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
      lane_busy <= obs_valid || (|ctx_active) || (|op_valid) || new_valid
                || sample_read || (|sample_valid);
    end
  end

  // ---------------------------------------------------------------- scan
  // The chains are stitched into the netlist after synthesis
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out    = '0;

  // ---------------------------------------------------------------- checks
  // The checks are held off until the pin reset has cleared the lane
  logic check_off;

  assign check_off = rst || !rst_core_n;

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

endmodule
