// ============================================================================
// bwca.sv : beam-weight conformance analyzer top level
// ============================================================================

module bwca
  import bwca_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_stream,
  input  logic                       rst_core_n,
  input  logic                       rst_stream_n,

  input  logic [255:0]               s_axis_tdata,
  input  logic [31:0]                s_axis_tkeep,
  input  logic                       s_axis_tvalid,
  input  logic                       s_axis_tlast,
  output logic                       s_axis_tready,

  output logic [63:0]                m_axis_tdata,
  output logic                       m_axis_tvalid,
  output logic                       m_axis_tlast,
  input  logic                       m_axis_tready,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_CHAIN_BITS = NUM_LANES * LANE_SCAN_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;
  logic core_far_rst;
  logic stream_rst;
  logic stream_far_rst;
  logic core_fifo_rst;
  logic stream_fifo_rst;

  bwca_reset u_reset (
    .clk_core       (clk_core),
    .clk_stream     (clk_stream),
    .rst_core_n     (rst_core_n),
    .rst_stream_n   (rst_stream_n),
    .test_mode      (test_mode),
    .core_rst       (core_rst),
    .core_far_rst   (core_far_rst),
    .stream_rst     (stream_rst),
    .stream_far_rst (stream_far_rst)
  );

  assign core_fifo_rst   = core_rst || core_far_rst;
  assign stream_fifo_rst = stream_rst || stream_far_rst;

  // ==========================================================================
  // Ingest FIFO
  // ==========================================================================
  logic         ingest_wfull;
  logic [288:0] ingest_rdata;
  logic         ingest_rempty;
  logic         ingest_pop;

  // tready falls with either reset at once, since wfull is only set at the
  // next clk_stream edge
  assign s_axis_tready = !ingest_wfull && !stream_rst && !stream_far_rst;

  bwca_afifo #(
    .WIDTH      (289),
    .DEPTH_LOG2 (2)
  ) u_ingest_fifo (
    .wclk   (clk_stream),
    .wrst   (stream_fifo_rst),
    .winc   (s_axis_tvalid && s_axis_tready),
    .wdata  ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .wfull  (ingest_wfull),
    .rclk   (clk_core),
    .rrst   (core_fifo_rst),
    .rinc   (ingest_pop),
    .rdata  (ingest_rdata),
    .rempty (ingest_rempty)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================
  logic [0:0]   fill_buf;
  logic         fill_buf_free;
  logic         fill_begin;
  logic         fill_end;
  logic         fill_discard;

  logic [3:0]   cap_clk_req;
  logic [3:0]   cap_we;
  logic         cap_bank;
  logic         cap_half;
  logic [7:0]   cap_addr;
  logic [127:0] cap_wdata;

  logic         lc_req;
  logic         lc_we;
  logic [7:0]   lc_addr;
  logic [127:0] lc_wdata;
  logic         lc_grant;
  logic [127:0] lc_rdata;

  logic         cw_req;
  logic [7:0]   cw_addr;
  logic [63:0]  cw_wdata;
  logic         cw_grant;

  cfg_t         cfg_set [2];
  logic [15:0]  err_count;

  bwca_ingest u_ingest (
    .clk           (clk_core),
    .rst           (core_rst),
    .far_rst       (core_far_rst),
    .fifo_empty    (ingest_rempty),
    .fifo_tdata    (ingest_rdata[255:0]),
    .fifo_tkeep    (ingest_rdata[287:256]),
    .fifo_tlast    (ingest_rdata[288]),
    .fifo_pop      (ingest_pop),
    .fill_buf      (fill_buf),
    .fill_buf_free (fill_buf_free),
    .fill_begin    (fill_begin),
    .fill_end      (fill_end),
    .fill_discard  (fill_discard),
    .cap_clk_req   (cap_clk_req),
    .cap_we        (cap_we),
    .cap_bank      (cap_bank),
    .cap_half      (cap_half),
    .cap_addr      (cap_addr),
    .cap_wdata     (cap_wdata),
    .lc_req        (lc_req),
    .lc_we         (lc_we),
    .lc_addr       (lc_addr),
    .lc_wdata      (lc_wdata),
    .lc_grant      (lc_grant),
    .lc_rdata      (lc_rdata),
    .cw_req        (cw_req),
    .cw_addr       (cw_addr),
    .cw_wdata      (cw_wdata),
    .cw_grant      (cw_grant),
    .cfg_set0      (cfg_set[0]),
    .cfg_set1      (cfg_set[1]),
    .fill_err_count (err_count)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [1:0]      region_busy;
  logic            track_done;

  logic            gain_read;
  logic [0:0]      gain_read_buf;
  logic [7:0]      gain_read_addr;
  logic            gain_read_data;
  logic            gain_start;
  logic            gain_first;
  logic            gain_clk_req;

  logic [1:0]      obs_valid;
  logic [1:0]      obs_first;
  logic [1:0]      obs_last;
  logic [1:0]      obs_bank;
  logic [1:0][7:0] obs_index;

  logic            track_arm;
  logic [0:0]      track_buf;

  logic [3:0]      lane_busy;
  logic [3:0]      lane_clk_en;

  bwca_seq u_seq (
    .clk            (clk_core),
    .rst            (core_rst),
    .fill_buf       (fill_buf),
    .fill_buf_free  (fill_buf_free),
    .fill_begin     (fill_begin),
    .fill_end       (fill_end),
    .fill_discard   (fill_discard),
    .region_busy    (region_busy),
    .track_done     (track_done),
    .gain_read      (gain_read),
    .gain_read_buf  (gain_read_buf),
    .gain_read_addr (gain_read_addr),
    .gain_read_data (gain_read_data),
    .gain_start     (gain_start),
    .gain_first     (gain_first),
    .gain_clk_req   (gain_clk_req),
    .obs_valid      (obs_valid),
    .obs_first      (obs_first),
    .obs_last       (obs_last),
    .obs_bank       (obs_bank),
    .obs_index      (obs_index),
    .track_arm      (track_arm),
    .track_buf      (track_buf),
    .cap_clk_req    (cap_clk_req),
    .lane_busy      (lane_busy),
    .lane_clk_en    (lane_clk_en)
  );

  // ==========================================================================
  // Layer-capture macros
  // ==========================================================================
  logic         lr_req;
  logic [0:0]   lr_buf;
  logic [7:0]   lr_addr;
  logic [127:0] lr_rdata;

  logic         rec_write;
  logic [0:0]   rec_buf;
  logic [7:0]   rec_addr;
  logic [127:0] rec_wdata;

  logic [1:0]         layer_ce;
  logic [1:0]         layer_we;
  logic [1:0][7:0]    layer_addr;
  logic [1:0][127:0]  layer_wdata;
  logic [1:0][127:0]  layer_rdata;

  logic [1:0]   gain_use;
  logic [1:0]   track_use;
  logic [1:0]   record_use;
  logic [1:0]   fill_use;
  logic [0:0]   lr_sel;
  logic [0:0]   lc_sel;

  // Gain reads and tracker writes own a macro outright while its buffer is
  // analyzed. The record path otherwise wins over ingest.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      gain_use[b]    = gain_read && gain_read_buf == 1'(b);
      track_use[b]   = rec_write && rec_buf == 1'(b);
      record_use[b]  = lr_req && lr_buf == 1'(b);
      fill_use[b]    = lc_req && fill_buf == 1'(b) && !gain_use[b] && !track_use[b] && !record_use[b];
      layer_ce[b]    = gain_use[b] || track_use[b] || record_use[b] || fill_use[b];
      layer_we[b]    = track_use[b] || (fill_use[b] && lc_we);
      layer_wdata[b] = track_use[b] ? rec_wdata : lc_wdata;
      if (gain_use[b]) begin
        layer_addr[b] = gain_read_addr;
      end else if (track_use[b]) begin
        layer_addr[b] = rec_addr;
      end else if (record_use[b]) begin
        layer_addr[b] = lr_addr;
      end else begin
        layer_addr[b] = lc_addr;
      end
    end
  end

  assign lc_grant = |fill_use;

  bwca_sram_256x128 u_layer_mem0 (
    .clk   (clk_core),
    .ce    (layer_ce[0]),
    .we    (layer_we[0]),
    .addr  (layer_addr[0]),
    .wdata (layer_wdata[0]),
    .rdata (layer_rdata[0])
  );

  bwca_sram_256x128 u_layer_mem1 (
    .clk   (clk_core),
    .ce    (layer_ce[1]),
    .we    (layer_we[1]),
    .addr  (layer_addr[1]),
    .wdata (layer_wdata[1]),
    .rdata (layer_rdata[1])
  );

  // read data returns to the user of the previous cycle
  always_ff @(posedge clk_core) begin
    if (lr_req) begin
      lr_sel <= lr_buf;
    end
    if (lc_req) begin
      lc_sel <= fill_buf;
    end
  end

  assign lr_rdata = layer_rdata[lr_sel];
  assign lc_rdata = layer_rdata[lc_sel];

  // ==========================================================================
  // Configured-weight macro
  // ==========================================================================
  logic        cw_read;
  logic [7:0]  cw_read_addr;
  logic [63:0] cw_rdata;

  assign cw_grant = cw_req && !cw_read;

  bwca_sram_256x64 u_weight_mem (
    .clk   (clk_core),
    .ce    (cw_read || cw_req),
    .we    (!cw_read),
    .addr  (cw_read ? cw_read_addr : cw_addr),
    .wdata (cw_wdata),
    .rdata (cw_rdata)
  );

  // ==========================================================================
  // Gain unit
  // ==========================================================================
  logic                 gain_clk_en;
  logic                 gain_clk;
  logic [127:0]         gain_u_in;
  logic [LAMBDA_W-1:0]  gain_lambda;
  logic [ILAMBDA_W-1:0] gain_ilambda;
  logic [DELTA_W-1:0]   gain_delta;
  logic [127:0]         gain_u_out;
  logic [OBS_K_W-1:0]   gain_k_out;

  // enable register beside the gate
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      gain_clk_en <= 1'b1;
    end else begin
      gain_clk_en <= gain_clk_req;
    end
  end

  bwca_clock_gate u_gain_cg (
    .clk     (clk_core),
    .en      (gain_clk_en),
    .test_en (test_mode),
    .gclk    (gain_clk)
  );

  // u(n) registered from the macro at G(n) + 1
  always_ff @(posedge clk_core) begin
    if (gain_read_data) begin
      gain_u_in <= layer_rdata[gain_read_buf];
    end
  end

  // configuration of the analyzed buffer, held from G(0) for the whole RB
  cfg_t gain_cfg;

  assign gain_cfg = cfg_set[gain_read_buf];

  always_ff @(posedge clk_core) begin
    if (gain_read && gain_first) begin
      gain_lambda  <= gain_cfg.lambda;
      gain_ilambda <= gain_cfg.ilambda;
      gain_delta   <= gain_cfg.delta;
    end
  end

  bwca_gain u_gain (
    .clk     (gain_clk),
    .rst     (core_rst),
    .start   (gain_start),
    .first   (gain_first),
    .u_in    (gain_u_in),
    .lambda  (gain_lambda),
    .ilambda (gain_ilambda),
    .delta   (gain_delta),
    .u_out   (gain_u_out),
    .k_out   (gain_k_out)
  );

  // ==========================================================================
  // Broadcast to the lanes
  // ==========================================================================
  // Two stages from u_out and k_out to the lane pins. Each stage loads only
  // in the cycle after the one before it could have changed.
  logic               bcast_load1;
  logic               bcast_load2;
  logic [127:0]       bcast_u1;
  logic [OBS_K_W-1:0] bcast_k1;
  logic [127:0]       obs_u;
  logic [OBS_K_W-1:0] obs_k;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      bcast_load1 <= 1'b0;
      bcast_load2 <= 1'b0;
    end else begin
      bcast_load1 <= gain_clk_en;
      bcast_load2 <= bcast_load1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bcast_load1) begin
      bcast_u1 <= gain_u_out;
      bcast_k1 <= gain_k_out;
    end
    if (bcast_load2) begin
      obs_u <= bcast_u1;
      obs_k <= bcast_k1;
    end
  end

  // ==========================================================================
  // Capture bus to the lanes
  // ==========================================================================
  logic [3:0]   cap_we_s1;
  logic         cap_bank_s1;
  logic         cap_half_s1;
  logic [7:0]   cap_addr_s1;
  logic [127:0] cap_wdata_s1;
  logic [3:0]   lane_cap_we;
  logic         lane_cap_bank;
  logic         lane_cap_half;
  logic [7:0]   lane_cap_addr;
  logic [127:0] lane_cap_wdata;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      cap_we_s1   <= '0;
      lane_cap_we <= '0;
    end else begin
      cap_we_s1   <= cap_we;
      lane_cap_we <= cap_we_s1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (|cap_we) begin
      cap_bank_s1  <= cap_bank;
      cap_half_s1  <= cap_half;
      cap_addr_s1  <= cap_addr;
      cap_wdata_s1 <= cap_wdata;
    end
    if (|cap_we_s1) begin
      lane_cap_bank  <= cap_bank_s1;
      lane_cap_half  <= cap_half_s1;
      lane_cap_addr  <= cap_addr_s1;
      lane_cap_wdata <= cap_wdata_s1;
    end
  end

  // ==========================================================================
  // Element lanes
  // ==========================================================================
  logic [3:0]       res_valid;
  logic [3:0][2:0]  res_element;
  logic [3:0][1:0]  res_layer;
  logic [3:0][45:0] res_weight;

  bwca_lane u_lane0 (
    .clk_core    (clk_core),
    .rst_core_n  (!core_rst),
    .lane_clk_en (lane_clk_en[0]),
    .lane_busy   (lane_busy[0]),
    .cap_we      (lane_cap_we[0]),
    .cap_bank    (lane_cap_bank),
    .cap_half    (lane_cap_half),
    .cap_addr    (lane_cap_addr),
    .cap_wdata   (lane_cap_wdata),
    .obs_valid   (obs_valid[0]),
    .obs_first   (obs_first[0]),
    .obs_last    (obs_last[0]),
    .obs_bank    (obs_bank[0]),
    .obs_index   (obs_index[0]),
    .obs_u       (obs_u),
    .obs_k       (obs_k),
    .res_valid   (res_valid[0]),
    .res_element (res_element[0]),
    .res_layer   (res_layer[0]),
    .res_weight  (res_weight[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2:0]),
    .scan_out    (scan_out[2:0])
  );

  bwca_lane u_lane1 (
    .clk_core    (clk_core),
    .rst_core_n  (!core_rst),
    .lane_clk_en (lane_clk_en[1]),
    .lane_busy   (lane_busy[1]),
    .cap_we      (lane_cap_we[1]),
    .cap_bank    (lane_cap_bank),
    .cap_half    (lane_cap_half),
    .cap_addr    (lane_cap_addr),
    .cap_wdata   (lane_cap_wdata),
    .obs_valid   (obs_valid[0]),
    .obs_first   (obs_first[0]),
    .obs_last    (obs_last[0]),
    .obs_bank    (obs_bank[0]),
    .obs_index   (obs_index[0]),
    .obs_u       (obs_u),
    .obs_k       (obs_k),
    .res_valid   (res_valid[1]),
    .res_element (res_element[1]),
    .res_layer   (res_layer[1]),
    .res_weight  (res_weight[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:3]),
    .scan_out    (scan_out[5:3])
  );

  bwca_lane u_lane2 (
    .clk_core    (clk_core),
    .rst_core_n  (!core_rst),
    .lane_clk_en (lane_clk_en[2]),
    .lane_busy   (lane_busy[2]),
    .cap_we      (lane_cap_we[2]),
    .cap_bank    (lane_cap_bank),
    .cap_half    (lane_cap_half),
    .cap_addr    (lane_cap_addr),
    .cap_wdata   (lane_cap_wdata),
    .obs_valid   (obs_valid[1]),
    .obs_first   (obs_first[1]),
    .obs_last    (obs_last[1]),
    .obs_bank    (obs_bank[1]),
    .obs_index   (obs_index[1]),
    .obs_u       (obs_u),
    .obs_k       (obs_k),
    .res_valid   (res_valid[2]),
    .res_element (res_element[2]),
    .res_layer   (res_layer[2]),
    .res_weight  (res_weight[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8:6]),
    .scan_out    (scan_out[8:6])
  );

  bwca_lane u_lane3 (
    .clk_core    (clk_core),
    .rst_core_n  (!core_rst),
    .lane_clk_en (lane_clk_en[3]),
    .lane_busy   (lane_busy[3]),
    .cap_we      (lane_cap_we[3]),
    .cap_bank    (lane_cap_bank),
    .cap_half    (lane_cap_half),
    .cap_addr    (lane_cap_addr),
    .cap_wdata   (lane_cap_wdata),
    .obs_valid   (obs_valid[1]),
    .obs_first   (obs_first[1]),
    .obs_last    (obs_last[1]),
    .obs_bank    (obs_bank[1]),
    .obs_index   (obs_index[1]),
    .obs_u       (obs_u),
    .obs_k       (obs_k),
    .res_valid   (res_valid[3]),
    .res_element (res_element[3]),
    .res_layer   (res_layer[3]),
    .res_weight  (res_weight[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:9]),
    .scan_out    (scan_out[11:9])
  );

  // top-level chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:LANE_CHAIN_BITS] = '0;

  // ==========================================================================
  // Tracker
  // ==========================================================================
  logic [3:0]       track_valid;
  logic [3:0][2:0]  track_element;
  logic [3:0][1:0]  track_layer;
  logic [3:0][45:0] track_weight;
  logic [1:0][15:0] err_snapshot;
  logic             batch_start;
  logic [0:0]       batch_buf;
  logic [15:0]      batch_tag;
  logic [15:0]      batch_rb_count;
  logic [15:0]      batch_err_count;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      track_valid <= '0;
    end else begin
      track_valid <= res_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < NUM_LANES; i++) begin
      if (res_valid[i]) begin
        track_element[i] <= res_element[i];
        track_layer[i]   <= res_layer[i];
        track_weight[i]  <= res_weight[i];
      end
    end
  end

  // error count of each buffer's fill, for its record headers
  always_ff @(posedge clk_core) begin
    if (fill_end) begin
      err_snapshot[fill_buf] <= err_count;
    end
  end

  cfg_t track_cfg;

  assign track_cfg = cfg_set[track_buf];

  bwca_tracker u_tracker (
    .clk             (clk_core),
    .rst             (core_rst),
    .arm             (track_arm),
    .arm_buf         (track_buf),
    .t_pass          (track_cfg.t_pass),
    .t_warn          (track_cfg.t_warn),
    .rb_tag          (track_cfg.rb_tag),
    .err_count       (err_snapshot[track_buf]),
    .res_valid       (track_valid),
    .res_element     (track_element),
    .res_layer       (track_layer),
    .res_weight      (track_weight),
    .cw_read         (cw_read),
    .cw_addr         (cw_read_addr),
    .cw_rdata        (cw_rdata),
    .rec_write       (rec_write),
    .rec_buf         (rec_buf),
    .rec_addr        (rec_addr),
    .rec_wdata       (rec_wdata),
    .done            (batch_start),
    .batch_buf       (batch_buf),
    .batch_tag       (batch_tag),
    .batch_rb_count  (batch_rb_count),
    .batch_err_count (batch_err_count)
  );

  assign track_done = batch_start;

  // ==========================================================================
  // Record path
  // ==========================================================================
  logic         record_winc;
  logic [319:0] record_wdata;
  logic         record_wfull;
  logic [319:0] record_rdata;
  logic         record_rempty;
  logic         record_rinc;
  logic [3:0]   sent_gray;
  logic [3:0]   sent_gray_core;

  bwca_record u_record (
    .clk             (clk_core),
    .rst             (core_rst),
    .far_rst         (core_far_rst),
    .batch_start     (batch_start),
    .batch_buf       (batch_buf),
    .batch_tag       (batch_tag),
    .batch_rb_count  (batch_rb_count),
    .batch_err_count (batch_err_count),
    .region_busy     (region_busy),
    .lr_req          (lr_req),
    .lr_buf          (lr_buf),
    .lr_addr         (lr_addr),
    .lr_rdata        (lr_rdata),
    .fifo_winc       (record_winc),
    .fifo_wdata      (record_wdata),
    .fifo_wfull      (record_wfull),
    .sent_gray       (sent_gray_core)
  );

  bwca_afifo #(
    .WIDTH      (320),
    .DEPTH_LOG2 (1)
  ) u_record_fifo (
    .wclk   (clk_core),
    .wrst   (core_fifo_rst),
    .winc   (record_winc),
    .wdata  (record_wdata),
    .wfull  (record_wfull),
    .rclk   (clk_stream),
    .rrst   (stream_fifo_rst),
    .rinc   (record_rinc),
    .rdata  (record_rdata),
    .rempty (record_rempty)
  );

  bwca_serializer u_serializer (
    .clk           (clk_stream),
    .rst           (stream_rst),
    .far_rst       (stream_far_rst),
    .fifo_rempty   (record_rempty),
    .fifo_rdata    (record_rdata),
    .fifo_rinc     (record_rinc),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sent_gray     (sent_gray)
  );

  bwca_sync #(
    .WIDTH (4)
  ) u_sent_sync (
    .clk   (clk_core),
    .clear (core_rst),
    .d     (sent_gray),
    .q     (sent_gray_core)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Checks start once a reset has held for four cycles. In gate-level
  // simulation every flop starts at a random value, the reset synchronizer's
  // too, so a single cycle of reset proves nothing.
  logic [2:0] reset_cycles = '0;
  logic       checks_on    = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!core_rst) reset_cycles <= '0;
    else if (reset_cycles != 3'd4) reset_cycles <= reset_cycles + 3'd1;
    if (reset_cycles == 3'd4) checks_on <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst && checks_on) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(gain_use[b] && track_use[b]))
          else $error("gain read and tracker write meet on layer macro %0d", b);
        assert (!(lc_req && fill_buf == 1'(b) && (gain_use[b] || track_use[b])))
          else $error("ingest request on layer macro %0d while it is analyzed", b);
        assert (!(record_use[b] && (gain_use[b] || track_use[b])))
          else $error("record read on layer macro %0d while it is analyzed", b);
      end
    end
  end
`endif

endmodule
