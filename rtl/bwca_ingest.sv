// ============================================================================
// bwca_ingest.sv : packet parser and buffer fill
// ============================================================================

module bwca_ingest
  import bwca_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         far_rst,

  // ingest FIFO read side (show-ahead)
  input  logic         fifo_empty,
  input  logic [255:0] fifo_tdata,
  input  logic [31:0]  fifo_tkeep,
  input  logic         fifo_tlast,
  output logic         fifo_pop,

  // fill handshakes with the sequencer
  input  logic [0:0]   fill_buf,
  input  logic         fill_buf_free,
  output logic         fill_begin,
  output logic         fill_end,
  output logic         fill_discard,

  // element capture bus
  output logic [3:0]   cap_clk_req,
  output logic [3:0]   cap_we,
  output logic         cap_bank,
  output logic         cap_half,
  output logic [7:0]   cap_addr,
  output logic [127:0] cap_wdata,

  // layer-capture macro port
  output logic         lc_req,
  output logic         lc_we,
  output logic [7:0]   lc_addr,
  output logic [127:0] lc_wdata,
  input  logic         lc_grant,
  input  logic [127:0] lc_rdata,

  // configured-weight macro port
  output logic         cw_req,
  output logic [7:0]   cw_addr,
  output logic [63:0]  cw_wdata,
  input  logic         cw_grant,

  // configuration sets and error count
  output cfg_t         cfg_set0,
  output cfg_t         cfg_set1,
  output logic [15:0]  fill_err_count
);

  // ---------------------------------------------------------------- constants
  localparam logic [1:0] KIND_LAYER   = 2'd0;
  localparam logic [1:0] KIND_ELEMENT = 2'd1;
  localparam logic [1:0] KIND_CPLANE  = 2'd2;
  localparam logic [1:0] KIND_CONFIG  = 2'd3;

  localparam logic [5:0] LAST_POSITION = 6'd35;
  localparam logic [3:0] LAST_SYMBOL   = 4'd13;

  // cap_clk_req leads the first cap_we of a packet and trails the last one
  localparam int         CAP_REQ_LEAD  = 4;
  localparam logic [2:0] CAP_REQ_TAIL  = 3'd4;

  // fill_buf and fill_buf_free are not sampled until this many cycles after
  // a fill pulse has been decided, so the sequencer has time to update them
  localparam logic [2:0] PULSE_GUARD   = 3'd3;

  // ---------------------------------------------------------------- beat register
  logic         s1_valid;
  logic [255:0] s1_data;
  logic [31:0]  s1_keep;
  logic         s1_last;
  logic [2:0]   s1_index;
  logic [2:0]   pop_index;
  logic         s1_advance;
  logic         s2_valid;
  logic         s2_advance;

  assign s1_advance = s1_valid && !far_rst && (!s2_valid || s2_advance);
  assign fifo_pop   = !fifo_empty && !far_rst && (!s1_valid || s1_advance);

  always_ff @(posedge clk) begin
    if (rst || far_rst) begin
      s1_valid  <= 1'b0;
      pop_index <= '0;
    end else begin
      if (fifo_pop) begin
        s1_valid <= 1'b1;
      end else if (s1_advance) begin
        s1_valid <= 1'b0;
      end

      if (fifo_pop) begin
        if (fifo_tlast) begin
          pop_index <= '0;
        end else if (pop_index != 3'd7) begin
          pop_index <= pop_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      s1_data  <= fifo_tdata;
      s1_keep  <= fifo_tkeep;
      s1_last  <= fifo_tlast;
      s1_index <= pop_index;
    end
  end

  // ---------------------------------------------------------------- field checks
  logic       check_uplane;
  logic       check_cplane;
  logic       check_config;
  logic       check_layer_zero;
  logic       check_config_id;
  logic       check_is_layer;
  logic [5:0] check_eaxc;
  logic [5:0] check_symbol;
  logic [2:0] check_exponent;
  logic       check_keep_full;
  logic       check_keep_uplane;
  logic       check_keep_28;

  bwca_ingest_check u_check (
    .tdata            (s1_data),
    .tkeep            (s1_keep),
    .uplane_ok        (check_uplane),
    .cplane_ok        (check_cplane),
    .config_ok        (check_config),
    .layer_zero_id    (check_layer_zero),
    .config_id        (check_config_id),
    .eaxc_is_layer    (check_is_layer),
    .eaxc             (check_eaxc),
    .symbol           (check_symbol),
    .exponent         (check_exponent),
    .keep_full        (check_keep_full),
    .keep_uplane_last (check_keep_uplane),
    .keep_28          (check_keep_28)
  );

  logic [1:0] check_kind;

  always_comb begin
    if (check_config) begin
      check_kind = KIND_CONFIG;
    end else if (check_cplane) begin
      check_kind = KIND_CPLANE;
    end else if (check_is_layer) begin
      check_kind = KIND_LAYER;
    end else begin
      check_kind = KIND_ELEMENT;
    end
  end

  // ---------------------------------------------------------------- check register
  logic [255:0] s2_data;
  logic         s2_last;
  logic [2:0]   s2_index;
  logic         s2_keep_full;
  logic         s2_keep_uplane;
  logic         s2_keep_28;

  // Header fields of the packet in this stage, loaded with its first beat
  logic [1:0]   pk_kind;
  logic         pk_header_ok;
  logic         pk_layer_zero;
  logic         pk_config_id;
  logic [5:0]   pk_eaxc;
  logic [5:0]   pk_symbol;
  logic [2:0]   pk_exponent;

  always_ff @(posedge clk) begin
    if (rst || far_rst) begin
      s2_valid <= 1'b0;
    end else if (s1_advance) begin
      s2_valid <= 1'b1;
    end else if (s2_advance) begin
      s2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_data        <= s1_data;
      s2_last        <= s1_last;
      s2_index       <= s1_index;
      s2_keep_full   <= check_keep_full;
      s2_keep_uplane <= check_keep_uplane;
      s2_keep_28     <= check_keep_28;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_kind       <= KIND_LAYER;
      pk_header_ok  <= 1'b0;
      pk_layer_zero <= 1'b0;
      pk_config_id  <= 1'b0;
    end else if (s1_advance && s1_index == 3'd0) begin
      pk_kind       <= check_kind;
      pk_header_ok  <= check_uplane || check_cplane || check_config;
      pk_layer_zero <= check_layer_zero;
      pk_config_id  <= check_config_id;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_advance && s1_index == 3'd0) begin
      pk_eaxc     <= check_eaxc;
      pk_symbol   <= check_symbol;
      pk_exponent <= check_exponent;
    end
  end

  // ---------------------------------------------------------------- length and tkeep
  logic [2:0] last_index;
  logic       last_keep_ok;
  logic       beat_ok;

  always_comb begin
    case (pk_kind)
      KIND_CPLANE: begin
        last_index   = 3'd4;
        last_keep_ok = s2_keep_28;
      end
      KIND_CONFIG: begin
        last_index   = 3'd0;
        last_keep_ok = s2_keep_28;
      end
      default: begin
        last_index   = 3'd1;
        last_keep_ok = s2_keep_uplane;
      end
    endcase

    if (s2_index < last_index) begin
      beat_ok = s2_keep_full && !s2_last;
    end else if (s2_index == last_index) begin
      beat_ok = s2_last && last_keep_ok;
    end else begin
      beat_ok = 1'b0;
    end
  end

  // ---------------------------------------------------------------- packet order
  logic       filling;
  logic       end_stage;
  logic       end_issue;
  logic [0:0] fill_buffer;
  logic       uplane_phase;
  logic [3:0] symbol;
  logic [5:0] position;
  logic [5:0] symbol3;
  logic [7:0] symbol12;
  logic       resync;
  logic [2:0] guard;
  logic       free_sampled;
  logic [0:0] buf_sampled;

  logic [5:0] expected_eaxc;
  logic       expected;

  assign expected_eaxc = (uplane_phase && position >= 6'd4) ? position + 6'd28 : position;

  always_comb begin
    if (pk_kind == KIND_CPLANE) begin
      expected = filling && !uplane_phase && pk_eaxc == expected_eaxc;
    end else begin
      expected = filling && uplane_phase && pk_eaxc == expected_eaxc
              && pk_symbol == {2'b00, symbol};
    end
  end

  // ---------------------------------------------------------------- beat decisions
  // A header is decided in its first cycle. An accepted packet is then live,
  // and each of its beats is worked on until its items are done.
  logic s2_live;
  logic packet_live;
  logic fresh;
  logic stray;
  logic working;

  assign s2_live = s2_valid && !far_rst;
  assign fresh   = s2_live && !packet_live && s2_index == 3'd0;
  assign stray   = s2_live && !packet_live && s2_index != 3'd0;
  assign working = s2_live && packet_live;

  // After a stream reset, packets are dropped uncounted until a C-plane layer 0
  // arrives. Configuration packets are still taken in that time.
  logic ignore_header;
  logic considered;
  logic header_good;
  logic starts_fill;
  logic restart;
  logic begin_fill;
  logic header_error;
  logic header_accept;

  assign ignore_header = fresh && resync && !pk_layer_zero && !pk_config_id;
  assign considered    = fresh && !ignore_header;
  assign header_good   = pk_header_ok && beat_ok;
  assign starts_fill   = pk_kind == KIND_CPLANE && pk_eaxc[1:0] == 2'd0;

  assign restart       = considered && header_good && starts_fill && filling;
  assign begin_fill    = considered && header_good && starts_fill && !filling
                      && !end_stage && guard == 3'd0 && free_sampled;
  assign header_error  = considered
                      && (!header_good
                          || (pk_kind != KIND_CONFIG && !starts_fill && !expected));
  assign header_accept = considered && header_good
                      && (pk_kind == KIND_CONFIG || begin_fill || (!starts_fill && expected));

  logic beat_error;
  logic beat_work;

  assign beat_error = working && !beat_ok;
  assign beat_work  = working && beat_ok;

  // A packet is counted once. A C-plane layer 0 that was counted for
  // restarting a fill is not counted again when a later beat fails.
  logic error_event;
  logic count_event;
  logic discard_event;
  logic counted;

  assign error_event   = header_error || beat_error || restart;
  assign count_event   = header_error || restart || (beat_error && !counted);
  assign discard_event = filling && (error_event || far_rst);

  // ---------------------------------------------------------------- beat work
  // C-plane words and layer merges pair this beat with the next beat of the
  // packet, which waits in the beat register. Writing from a beat that is not
  // yet checked is safe because any later error discards the whole fill.
  logic       next_beat;
  logic [2:0] item;
  logic [1:0] cap_lane;
  logic [3:0] lead_ok;
  logic       cap_go;
  logic       cap_issue;
  logic [1:0] cap_word;
  logic [2:0] cw_need;
  logic       cw_issue;
  logic [2:0] cw_slot;
  logic       layer_run;
  logic       layer_done;
  logic       work_done;

  assign next_beat = s1_valid && !s2_last;

  assign cap_lane  = pk_eaxc[4:3];
  assign cap_go    = lead_ok[cap_lane];
  assign cap_issue = pk_kind == KIND_ELEMENT && cap_go && (header_accept || beat_work);
  assign cap_word  = s2_index == 3'd0 ? 2'd0 : 2'(item) + 2'd1;

  // Beat 2p and the next one give the word of elements 16p and 16p + 8.
  // Beat 2p + 1 and the next one give the words of elements 16p + 1 to
  // 16p + 7 and 16p + 9 to 16p + 15.
  always_comb begin
    if (s2_index == 3'd4) begin
      cw_need = 3'd0;
    end else if (s2_index[0]) begin
      cw_need = 3'd7;
    end else begin
      cw_need = 3'd1;
    end
  end

  assign cw_slot  = s2_index[0] ? item + 3'd1 : 3'd0;
  assign cw_issue = beat_work && pk_kind == KIND_CPLANE && next_beat && item != cw_need
                 && (!cw_req || cw_grant);

  assign layer_run = beat_work && pk_kind == KIND_LAYER && s2_index == 3'd0 && next_beat;

  // Advance decisions use registered state only, so no grant reaches fifo_pop
  always_comb begin
    case (pk_kind)
      KIND_LAYER: begin
        work_done = s2_index != 3'd0 || layer_done;
      end
      KIND_ELEMENT: begin
        work_done = cap_go && item == (s2_index == 3'd0 ? 3'd0 : 3'd1);
      end
      KIND_CPLANE: begin
        work_done = item == cw_need || (item + 3'd1 == cw_need && !cw_req && next_beat);
      end
      default: begin
        work_done = 1'b1;
      end
    endcase
  end

  logic header_advance;
  logic work_advance;
  logic packet_done;
  logic fill_complete;

  assign header_advance = ignore_header || header_error
                       || (header_accept && pk_kind == KIND_CONFIG)
                       || (header_accept && pk_kind == KIND_ELEMENT && cap_go);
  assign work_advance   = beat_error || (beat_work && work_done);
  assign s2_advance     = header_advance || work_advance || stray;
  assign packet_done    = beat_work && work_done && s2_last;
  assign fill_complete  = packet_done && uplane_phase
                       && position == LAST_POSITION && symbol == LAST_SYMBOL;

  always_ff @(posedge clk) begin
    if (rst || far_rst || s2_advance) begin
      item <= '0;
    end else if (cap_issue || cw_issue) begin
      item <= item + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || far_rst) begin
      counted <= 1'b0;
    end else if (restart) begin
      counted <= 1'b1;
    end else if (s2_advance && s2_last) begin
      counted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || far_rst) begin
      packet_live <= 1'b0;
    end else if (header_accept) begin
      packet_live <= !s2_last;
    end else if (beat_error || (work_advance && s2_last)) begin
      packet_live <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- fill state
  always_ff @(posedge clk) begin
    if (rst) begin
      free_sampled <= 1'b0;
      buf_sampled  <= '0;
    end else begin
      free_sampled <= fill_buf_free;
      buf_sampled  <= fill_buf;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || far_rst || error_event) begin
      filling <= 1'b0;
    end else if (begin_fill) begin
      filling <= 1'b1;
    end else if (fill_complete) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer  <= '0;
      uplane_phase <= 1'b0;
      symbol       <= '0;
      position     <= '0;
      symbol3      <= '0;
      symbol12     <= '0;
    end else if (begin_fill) begin
      fill_buffer  <= buf_sampled;
      uplane_phase <= 1'b0;
      symbol       <= '0;
      position     <= '0;
      symbol3      <= '0;
      symbol12     <= '0;
    end else if (packet_done) begin
      if (!uplane_phase) begin
        if (position == 6'd3) begin
          uplane_phase <= 1'b1;
          position     <= '0;
        end else begin
          position <= position + 6'd1;
        end
      end else if (position == LAST_POSITION) begin
        position <= '0;
        if (symbol != LAST_SYMBOL) begin
          symbol   <= symbol + 4'd1;
          symbol3  <= symbol3 + 6'd3;
          symbol12 <= symbol12 + 8'd12;
        end
      end else begin
        position <= position + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resync <= 1'b0;
    end else if (far_rst) begin
      resync <= 1'b1;
    end else if (fresh && pk_layer_zero) begin
      resync <= 1'b0;
    end
  end

  // fill_end follows the last cap_we of the fill by at least one cycle and
  // waits for the last configured-weight word to be granted
  assign end_issue = end_stage && !cw_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_begin   <= 1'b0;
      fill_discard <= 1'b0;
      end_stage    <= 1'b0;
      fill_end     <= 1'b0;
      guard        <= '0;
    end else begin
      fill_begin   <= begin_fill;
      fill_discard <= discard_event;
      fill_end     <= end_issue;

      if (fill_complete) begin
        end_stage <= 1'b1;
      end else if (end_issue) begin
        end_stage <= 1'b0;
      end

      if (begin_fill || discard_event || end_issue) begin
        guard <= PULSE_GUARD;
      end else if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------- error count
  logic [15:0] err_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_count <= '0;
    end else if (count_event && err_count != 16'hffff) begin
      err_count <= err_count + 16'd1;
    end
  end

  // The record header takes the count as the fill's last packet completes.
  // A later packet can be counted before fill_end, so the value is latched
  // here rather than at fill_end.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_err_count <= '0;
    end else if (fill_complete) begin
      fill_err_count <= err_count;
    end
  end

  // ---------------------------------------------------------------- staging register
  // Bytes 26 to 31 of the previous beat. They complete the second capture word
  // of an element packet, and byte 31 starts the C-plane weight that
  // straddles two beats.
  logic [47:0] hold;

  always_ff @(posedge clk) begin
    if (s2_advance && (working || header_accept)) begin
      hold <= s2_data[255:208];
    end
  end

  // ---------------------------------------------------------------- decompression
  // A layer packet is merged while its first beat is in the check register
  // and its second waits in the beat register. An element packet writes its
  // first word from the first beat and the other two from the second.
  logic [95:0]  second_beat;
  logic [47:0]  straddle;
  logic [71:0]  mantissa_word0;
  logic [71:0]  mantissa_word1;
  logic [71:0]  mantissa_word2;
  logic [71:0]  mantissa_word;
  logic [1:0]   decomp_word;
  logic [3:0]   layer_index;
  logic [127:0] samples;

  assign second_beat = s2_index == 3'd0 ? s1_data[95:0] : s2_data[95:0];
  assign straddle    = s2_index == 3'd0 ? s2_data[255:208] : hold;
  assign decomp_word = pk_kind == KIND_LAYER ? layer_index[3:2] : cap_word;

  // Mantissa string from packet byte 17, first byte in the top bits
  always_comb begin
    for (int n = 0; n < 9; n++) begin
      mantissa_word0[71 - 8*n -: 8] = s2_data[8*(17 + n) +: 8];
      mantissa_word2[71 - 8*n -: 8] = second_beat[8*(3 + n) +: 8];
    end
    for (int n = 0; n < 6; n++) begin
      mantissa_word1[71 - 8*n -: 8] = straddle[8*n +: 8];
    end
    for (int n = 0; n < 3; n++) begin
      mantissa_word1[23 - 8*n -: 8] = second_beat[8*n +: 8];
    end

    case (decomp_word)
      2'd0:    mantissa_word = mantissa_word0;
      2'd1:    mantissa_word = mantissa_word1;
      default: mantissa_word = mantissa_word2;
    endcase
  end

  bwca_ingest_decomp u_decomp (
    .mantissas (mantissa_word),
    .exponent  (pk_exponent),
    .samples   (samples)
  );

  // ---------------------------------------------------------------- layer capture
  bwca_ingest_layer u_layer (
    .clk          (clk),
    .rst          (rst),
    .run          (layer_run),
    .layer        (pk_eaxc[1:0]),
    .base         (symbol12),
    .sample_index (layer_index),
    .sample       (samples[32*layer_index[1:0] +: 32]),
    .done         (layer_done),
    .lc_req       (lc_req),
    .lc_we        (lc_we),
    .lc_addr      (lc_addr),
    .lc_wdata     (lc_wdata),
    .lc_grant     (lc_grant),
    .lc_rdata     (lc_rdata)
  );

  // ---------------------------------------------------------------- element capture
  logic [3:0] cap_lanes;
  logic [3:0] window;
  logic [3:0] req_next;
  logic [2:0] tail [4];
  logic [2:0] age  [4];
  logic [7:0] element_offset;

  assign cap_lanes = cap_issue ? 4'(1) << cap_lane : 4'd0;

  // Each lane is requested from two packets before its first element of a
  // symbol, so the lead is normally met without a stall.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window[k] = filling && uplane_phase
               && position >= 6'(2 + 8*k) && position <= 6'(11 + 8*k);
      req_next[k] = window[k] || cap_lanes[k] || tail[k] != 3'd0;
      lead_ok[k]  = cap_clk_req[k] && age[k] >= 3'(CAP_REQ_LEAD - 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        cap_clk_req[k] <= 1'b0;
        tail[k]        <= '0;
        age[k]         <= '0;
      end else begin
        cap_clk_req[k] <= req_next[k];

        if (cap_lanes[k]) begin
          tail[k] <= CAP_REQ_TAIL;
        end else if (tail[k] != 3'd0) begin
          tail[k] <= tail[k] - 3'd1;
        end

        if (!cap_clk_req[k]) begin
          age[k] <= '0;
        end else if (age[k] != 3'd7) begin
          age[k] <= age[k] + 3'd1;
        end
      end
    end
  end

  // Address 42 (e mod 4) + 3 s + word, with the word folded into the table
  always_comb begin
    case ({pk_eaxc[1:0], cap_word})
      4'b00_00: element_offset = 8'd0;
      4'b00_01: element_offset = 8'd1;
      4'b00_10: element_offset = 8'd2;
      4'b01_00: element_offset = 8'd42;
      4'b01_01: element_offset = 8'd43;
      4'b01_10: element_offset = 8'd44;
      4'b10_00: element_offset = 8'd84;
      4'b10_01: element_offset = 8'd85;
      4'b10_10: element_offset = 8'd86;
      4'b11_00: element_offset = 8'd126;
      4'b11_01: element_offset = 8'd127;
      4'b11_10: element_offset = 8'd128;
      default:  element_offset = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_we <= '0;
    end else begin
      cap_we <= cap_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_issue) begin
      cap_bank  <= fill_buffer;
      cap_half  <= pk_eaxc[2];
      cap_addr  <= element_offset + {2'b00, symbol3};
      cap_wdata <= samples;
    end
  end

  // ---------------------------------------------------------------- configured weights
  // Window byte 0 is byte 31 of the previous beat, so window element k of
  // beat i is element 8i - 7 + k and every beat uses the same wiring. Element
  // 16p + j of this beat pairs with element 16p + 8 + j of the next one.
  logic [32:0][7:0] low_byte;
  logic [32:0][7:0] high_byte;
  logic [7:0]       window_select;
  logic [63:0]      weight_word;

  // Element k is picked by a one-hot AND-OR, which maps to fewer cells than
  // an indexed select
  always_comb begin
    low_byte[0]  = hold[47:40];
    high_byte[0] = s2_data[255:248];
    for (int w = 1; w < 33; w++) begin
      low_byte[w]  = s2_data[8*(w - 1) +: 8];
      high_byte[w] = s1_data[8*(w - 1) +: 8];
    end

    window_select = 8'(1) << (cw_slot - 3'd1);
    weight_word   = '0;
    for (int k = 0; k < 8; k++) begin
      weight_word = weight_word
                  | ({64{window_select[k]}}
                     & {high_byte[4*k + 2], high_byte[4*k + 3], high_byte[4*k], high_byte[4*k + 1],
                        low_byte[4*k + 2],  low_byte[4*k + 3],  low_byte[4*k],  low_byte[4*k + 1]});
    end
  end

  // A word still waiting when its fill is discarded is dropped
  always_ff @(posedge clk) begin
    if (rst || discard_event) begin
      cw_req <= 1'b0;
    end else if (cw_issue) begin
      cw_req <= 1'b1;
    end else if (cw_grant) begin
      cw_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cw_issue) begin
      cw_addr  <= {1'b0, fill_buffer, s2_index >= 3'd2, cw_slot, pk_eaxc[1:0]};
      cw_wdata <= weight_word;
    end
  end

  // ---------------------------------------------------------------- configuration
  bwca_ingest_config u_config (
    .clk           (clk),
    .rst           (rst),
    .beat          (s2_data),
    .write         (header_accept && pk_kind == KIND_CONFIG),
    .fill_start    (begin_fill),
    .start_buffer  (buf_sampled),
    .fill_complete (fill_complete),
    .fill_drop     (discard_event),
    .fill_buffer   (fill_buffer),
    .cfg_set0      (cfg_set0),
    .cfg_set1      (cfg_set1)
  );

endmodule
