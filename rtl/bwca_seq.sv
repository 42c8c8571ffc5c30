// ============================================================================
// bwca_seq.sv : buffer ownership, observation slots, clock enables
// ============================================================================

module bwca_seq
  import bwca_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // fill handshake with ingest
  output logic [0:0]       fill_buf,
  output logic             fill_buf_free,
  input  logic             fill_begin,
  input  logic             fill_end,
  input  logic             fill_discard,

  // record regions and tracker completion
  input  logic [1:0]       region_busy,
  input  logic             track_done,

  // gain reads of the layer-capture macro
  output logic             gain_read,
  output logic [0:0]       gain_read_buf,
  output logic [7:0]       gain_read_addr,
  output logic             gain_read_data,

  // gain unit control
  output logic             gain_start,
  output logic             gain_first,
  output logic             gain_clk_req,

  // observation strobes, index 0 for lanes 0 and 1, index 1 for lanes 2 and 3
  output logic [1:0]       obs_valid,
  output logic [1:0]       obs_first,
  output logic [1:0]       obs_last,
  output logic [1:0]       obs_bank,
  output logic [1:0][7:0]  obs_index,

  // tracker
  output logic             track_arm,
  output logic [0:0]       track_buf,

  // lane clock enables
  input  logic [3:0]       cap_clk_req,
  input  logic [3:0]       lane_busy,
  output logic [3:0]       lane_clk_en
);

  // ---------------------------------------------------------------- states
  localparam logic [1:0] BUF_FREE      = 2'd0;
  localparam logic [1:0] BUF_FILLING   = 2'd1;
  localparam logic [1:0] BUF_FULL      = 2'd2;
  localparam logic [1:0] BUF_ANALYZING = 2'd3;

  localparam logic [5:0] LAST_PHASE    = 6'(SLOT_CYCLES - 1);
  localparam logic [5:0] PREARM_PHASE  = 6'(SLOT_CYCLES - 5);
  localparam logic [7:0] LAST_INDEX    = 8'(NUM_RE - 1);
  localparam logic [6:0] LANE_GUARD    = 7'(SLOT_CYCLES + 8);
  localparam logic [3:0] RESET_HOLD    = 4'd8;

  logic [1:0] buf_state [2];
  logic [0:0] ana_buf;

  // ---------------------------------------------------------------- slot phase
  // Every macro read falls on phase 0, so observation n of any RB reaches the
  // lanes at the phase 0 that follows its read.
  logic [5:0] phase;
  logic       frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  assign frame_end = (phase == LAST_PHASE);

  // ---------------------------------------------------------------- read schedule
  logic       read_valid;
  logic [0:0] read_buf;
  logic [7:0] read_index;
  logic       read_first;
  logic       read_last;
  logic       rb_ready;
  logic       rb_launch;
  logic       read_continue;

  assign rb_ready      = (buf_state[ana_buf] == BUF_FULL) && !region_busy[ana_buf];
  assign read_continue = read_valid && !read_last;
  assign rb_launch     = frame_end && !read_continue && rb_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_buf   <= '0;
      read_index <= '0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
      ana_buf    <= '0;
    end else if (frame_end) begin
      if (read_continue) begin
        read_index <= read_index + 8'd1;
        read_first <= 1'b0;
        read_last  <= (read_index == LAST_INDEX - 8'd1);
      end else if (rb_ready) begin
        read_valid <= 1'b1;
        read_buf   <= ana_buf;
        read_index <= '0;
        read_first <= 1'b1;
        read_last  <= 1'b0;
        ana_buf    <= ~ana_buf;
      end else begin
        read_valid <= 1'b0;
      end
    end
  end

  // macro read at G(n), registered data at G(n) + 1, start at G(n) + 2
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_read      <= 1'b0;
      gain_read_data <= 1'b0;
      gain_start     <= 1'b0;
    end else begin
      gain_read      <= frame_end && (read_continue || rb_ready);
      gain_read_data <= gain_read;
      gain_start     <= gain_read_data;
    end
  end

  assign gain_read_buf  = read_buf;
  assign gain_read_addr = read_index;
  assign gain_first     = read_first;

  // ---------------------------------------------------------------- buffer states
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_state[0] <= BUF_FREE;
      buf_state[1] <= BUF_FREE;
      fill_buf     <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_buf == 1'(b) && fill_begin) begin
          buf_state[b] <= BUF_FILLING;
        end else if (fill_buf == 1'(b) && fill_end) begin
          buf_state[b] <= BUF_FULL;
        end else if (fill_buf == 1'(b) && fill_discard) begin
          buf_state[b] <= BUF_FREE;
        end else if (ana_buf == 1'(b) && rb_launch) begin
          buf_state[b] <= BUF_ANALYZING;
        end else if (track_buf == 1'(b) && track_done) begin
          buf_state[b] <= BUF_FREE;
        end
      end
      if (fill_end) begin
        fill_buf <= ~fill_buf;
      end
    end
  end

  assign fill_buf_free = (buf_state[fill_buf] == BUF_FREE);

  // ---------------------------------------------------------------- observations
  logic       obs_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      obs_valid <= '0;
      obs_live  <= 1'b0;
    end else begin
      obs_valid[0] <= frame_end && read_valid;
      obs_valid[1] <= (phase == 6'd3) && obs_live;
      if (frame_end) begin
        obs_live <= read_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end && read_valid) begin
      obs_first[0] <= read_first;
      obs_last[0]  <= read_last;
      obs_bank[0]  <= read_buf;
      obs_index[0] <= read_index;
    end
    if (phase == 6'd3 && obs_live) begin
      obs_first[1] <= obs_first[0];
      obs_last[1]  <= obs_last[0];
      obs_bank[1]  <= obs_bank[0];
      obs_index[1] <= obs_index[0];
    end
  end

  // ---------------------------------------------------------------- tracker buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      track_arm <= 1'b0;
      track_buf <= '0;
    end else begin
      track_arm <= frame_end && read_valid && read_last;
      if (frame_end && read_valid && read_last) begin
        track_buf <= read_buf;
      end
    end
  end

  // ---------------------------------------------------------------- clock enables
  // Both enables are forced on through reset and eight cycles beyond it, so
  // the synchronous resets of the gated units take effect.
  logic [3:0] reset_hold;
  logic [6:0] lane_guard;
  logic [3:0] cap_req_q;
  logic       lane_prearm;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_hold <= RESET_HOLD;
      lane_guard <= '0;
      cap_req_q  <= '0;
    end else begin
      if (reset_hold != 4'd0) begin
        reset_hold <= reset_hold - 4'd1;
      end
      if (frame_end && read_valid) begin
        lane_guard <= LANE_GUARD;
      end else if (lane_guard != 7'd0) begin
        lane_guard <= lane_guard - 7'd1;
      end
      cap_req_q <= cap_clk_req;
    end
  end

  // lane clock runs from four cycles before obs_valid at the pin
  assign lane_prearm = read_valid && (phase >= PREARM_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_clk_en  <= '1;
      gain_clk_req <= 1'b1;
    end else begin
      for (int i = 0; i < NUM_LANES; i++) begin
        lane_clk_en[i] <= (reset_hold != 4'd0)
                       || cap_req_q[i]
                       || lane_prearm
                       || (lane_guard != 7'd0)
                       || lane_busy[i];
      end
      gain_clk_req <= (reset_hold != 4'd0) || rb_ready || read_valid || obs_live;
    end
  end

  // ---------------------------------------------------------------- checks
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
      assert (!(fill_begin && !fill_buf_free))
        else $error("fill_begin on a buffer that is not free");
      assert (!(fill_end && buf_state[fill_buf] != BUF_FILLING))
        else $error("fill_end without a fill");
      assert (!(track_done && buf_state[track_buf] != BUF_ANALYZING))
        else $error("tracker done on a buffer that is not analyzed");
    end
  end
`endif

endmodule
