// ============================================================================
// bwca_tracker.sv : final weight scoring and record buffer writes
// ============================================================================

module bwca_tracker
  import bwca_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // analyzed buffer, armed with its last observation
  input  logic             arm,
  input  logic [0:0]       arm_buf,
  input  logic [15:0]      t_pass,
  input  logic [15:0]      t_warn,
  input  logic [15:0]      rb_tag,
  input  logic [15:0]      err_count,

  // final weights, one register stage after the lane pins
  input  logic [3:0]       res_valid,
  input  logic [3:0][2:0]  res_element,
  input  logic [3:0][1:0]  res_layer,
  input  logic [3:0][45:0] res_weight,

  // configured-weight macro reads, always granted
  output logic             cw_read,
  output logic [7:0]       cw_addr,
  input  logic [63:0]      cw_rdata,

  // record buffer writes into layer-capture macro rec_buf
  output logic             rec_write,
  output logic [0:0]       rec_buf,
  output logic [7:0]       rec_addr,
  output logic [127:0]     rec_wdata,

  // completion, to the sequencer and the record path
  output logic             done,
  output logic [0:0]       batch_buf,
  output logic [15:0]      batch_tag,
  output logic [15:0]      batch_rb_count,
  output logic [15:0]      batch_err_count
);

  localparam int STAGES = 7;
  localparam logic [7:0] RECORD_BASE = 8'd168;

  // ---------------------------------------------------------------- squarer
  // Each cross product a_i a_j appears once with double weight, which halves
  // the partial products of a general multiplier.
  function automatic logic [19:0] square10(input logic [9:0] a);
    logic [19:0] sum;
    sum = '0;
    for (int i = 0; i < 10; i++) begin
      sum = sum + (((20'(a >> (i + 1)) << (2 * i + 2)) | (20'd1 << (2 * i))) & {20{a[i]}});
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------- arming
  logic        armed;
  logic [0:0]  track_buf;
  logic [15:0] pass_limit;
  logic [15:0] warn_limit;
  logic [6:0]  pair_count;
  logic [6:0]  write_count;
  logic [15:0] rb_count;

  always_ff @(posedge clk) begin
    if (arm) begin
      track_buf  <= arm_buf;
      pass_limit <= t_pass;
      warn_limit <= t_warn;
    end
  end

  // ---------------------------------------------------------------- pair select
  // Lanes 0 and 1 arrive together, then lanes 2 and 3, so pipeline 0 takes
  // lane 2p and pipeline 1 takes lane 2p + 1.
  logic            in_valid;
  logic            in_pair;
  logic [4:0]      in_slot;
  logic [1:0][45:0] in_weight;

  assign in_valid = res_valid[0] || res_valid[2];
  assign in_pair  = res_valid[2];
  assign in_slot  = in_pair ? {res_element[2], res_layer[2]} : {res_element[0], res_layer[0]};

  always_comb begin
    in_weight[0] = in_pair ? res_weight[2] : res_weight[0];
    in_weight[1] = in_pair ? res_weight[3] : res_weight[1];
  end

  // configured-weight word 64 b + 32 p + 4 j + l
  assign cw_read = in_valid;
  assign cw_addr = {1'b0, track_buf, in_pair, in_slot};

  // ---------------------------------------------------------------- control pipeline
  logic [STAGES:1]       stage_valid;
  logic [STAGES:1][5:0]  stage_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
    end
  end

  // stage s loads in the cycle in which stage s - 1 holds a pair
  logic [STAGES-1:0] load;

  assign load = {stage_valid[STAGES-1:1], in_valid};

  always_ff @(posedge clk) begin
    if (load[0]) begin
      stage_word[1] <= {in_pair, in_slot};
    end
    for (int s = 2; s <= STAGES; s++) begin
      if (load[s-1]) begin
        stage_word[s] <= stage_word[s-1];
      end
    end
  end

  // ---------------------------------------------------------------- scoring pipelines
  logic [1:0][45:0] weight_s1;
  logic [1:0][45:0] weight_s2;
  logic [1:0][45:0] weight_s3;
  logic [1:0][45:0] weight_s4;
  logic [1:0][45:0] weight_s5;
  logic [1:0][45:0] weight_s6;
  logic [1:0][31:0] config_s2;
  logic [1:0][1:0][19:0] mag_s3;
  logic [1:0][1:0]       big_s3;
  logic [1:0][1:0][19:0] prod_hh_s4;
  logic [1:0][1:0][19:0] prod_hl_s4;
  logic [1:0][1:0][19:0] prod_ll_s4;
  logic [1:0]            big_s4;
  logic [1:0][40:0]      square_s5;
  logic [1:0][20:0]      cross_s5;
  logic [1:0]            big_s5;
  logic [1:0][16:0]      err_high_s6;
  logic [1:0]            big_s6;
  logic [1:0][63:0]      result_s7;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      weight_s1 <= in_weight;
    end
    if (load[1]) begin
      weight_s2 <= weight_s1;
    end
    if (load[2]) begin
      weight_s3 <= weight_s2;
    end
    if (load[3]) begin
      weight_s4 <= weight_s3;
    end
    if (load[4]) begin
      weight_s5 <= weight_s4;
    end
    if (load[5]) begin
      weight_s6 <= weight_s5;
    end
  end

  // configured weights, registered beside the macro
  always_ff @(posedge clk) begin
    if (load[1]) begin
      config_s2 <= cw_rdata;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_pipe

    // |W - C * 2^5| per part, both differences formed at once
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [23:0] weight_part;
      logic signed [23:0] config_part;
      logic signed [23:0] diff_pos;
      logic        [22:0] diff_neg;
      logic        [22:0] mag;

      assign weight_part = 24'(signed'(weight_s2[q][23*part +: 23]));
      assign config_part = {{3{config_s2[q][16*part+15]}}, config_s2[q][16*part +: 16], 5'b0};
      assign diff_pos    = weight_part - config_part;
      assign diff_neg    = 23'(config_part - weight_part);
      assign mag         = diff_pos[23] ? diff_neg : diff_pos[22:0];

      always_ff @(posedge clk) begin
        if (load[2]) begin
          mag_s3[q][part] <= mag[19:0];
          big_s3[q][part] <= |mag[22:20];
        end
      end

      // 20-bit square from two 10-bit squares and one 10 x 10 product
      always_ff @(posedge clk) begin
        if (load[3]) begin
          prod_hh_s4[q][part] <= square10(mag_s3[q][part][19:10]);
          prod_hl_s4[q][part] <= mag_s3[q][part][19:10] * mag_s3[q][part][9:0];
          prod_ll_s4[q][part] <= square10(mag_s3[q][part][9:0]);
        end
      end

    end

    // ERR = sum of both parts' squares, diagonal and cross products apart
    always_ff @(posedge clk) begin
      if (load[4]) begin
        square_s5[q] <= {1'b0, prod_hh_s4[q][0], prod_ll_s4[q][0]}
                      + {1'b0, prod_hh_s4[q][1], prod_ll_s4[q][1]};
        cross_s5[q]  <= {1'b0, prod_hl_s4[q][0]} + {1'b0, prod_hl_s4[q][1]};
      end
    end

    // a part of 2^20 or more already saturates err_pow
    always_ff @(posedge clk) begin
      if (load[3]) begin
        big_s4[q] <= |big_s3[q];
      end
      if (load[4]) begin
        big_s5[q] <= big_s4[q];
      end
    end

    logic [40:0] err_sum;

    assign err_sum = square_s5[q] + {9'd0, cross_s5[q], 11'd0};

    always_ff @(posedge clk) begin
      if (load[5]) begin
        err_high_s6[q] <= err_sum[40:24];
        big_s6[q]      <= big_s5[q];
      end
    end

    // saturate and grade
    logic [15:0] err_pow;
    logic [1:0]  grade;

    assign err_pow = (big_s6[q] || err_high_s6[q][16]) ? 16'hFFFF : err_high_s6[q][15:0];

    always_comb begin
      if (err_pow <= pass_limit) begin
        grade = 2'd0;
      end else if (err_pow <= warn_limit) begin
        grade = 2'd1;
      end else begin
        grade = 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (load[6]) begin
        result_s7[q] <= {grade, err_pow, weight_s6[q]};
      end
    end
  end

  // ---------------------------------------------------------------- record writes
  assign rec_write = stage_valid[STAGES];
  assign rec_buf   = track_buf;
  assign rec_addr  = RECORD_BASE + {2'b00, stage_word[STAGES]};
  assign rec_wdata = {result_s7[1], result_s7[0]};

  // ---------------------------------------------------------------- completion
  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      pair_count  <= '0;
      write_count <= '0;
      done        <= 1'b0;
      rb_count    <= '0;
    end else begin
      done <= 1'b0;
      if (arm) begin
        armed       <= 1'b1;
        pair_count  <= '0;
        write_count <= '0;
      end else begin
        if (in_valid) begin
          pair_count <= pair_count + 7'd1;
        end
        if (rec_write) begin
          write_count <= write_count + 7'd1;
        end
        if (rec_write && write_count == 7'd63) begin
          armed <= 1'b0;
          done  <= 1'b1;
        end
      end
      if (done) begin
        rb_count <= rb_count + 16'd1;
      end
    end
  end

  assign batch_buf       = track_buf;
  assign batch_tag       = rb_tag;
  assign batch_rb_count  = rb_count;
  assign batch_err_count = err_count;

  // ---------------------------------------------------------------- checks
  // The burst is 64 consecutive cycles of one pair each, in the order of the
  // record words, so a gap, a lone result or a repeat is an error.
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
    if (!rst && checks_on) begin
      assert ($countones(res_valid) <= 2)
        else $error("more than two final weights in one cycle");
      assert (res_valid[0] == res_valid[1] && res_valid[2] == res_valid[3])
        else $error("final weight of a lane pair arrived alone");
      assert (!(res_valid[0] && res_valid[2]))
        else $error("both lane pairs deliver in one cycle");
      assert (!in_valid || (armed && pair_count < 7'd64))
        else $error("final weight outside an analysis");
      assert (in_valid || !armed || pair_count == 7'd0 || pair_count >= 7'd64)
        else $error("gap in the final weight burst");
      assert (!in_valid || {in_pair, in_slot} == {pair_count[2], pair_count[5:3], pair_count[1:0]})
        else $error("final weight out of order");
      assert (!in_valid || !in_pair || (res_element[2] == res_element[3] && res_layer[2] == res_layer[3]))
        else $error("lanes 2 and 3 disagree on element or layer");
      assert (!in_valid || in_pair || (res_element[0] == res_element[1] && res_layer[0] == res_layer[1]))
        else $error("lanes 0 and 1 disagree on element or layer");
    end
  end
`endif

endmodule
