// ============================================================================
// bwca_record.sv : record buffer reads and record FIFO writes
// ============================================================================

module bwca_record (
  input  logic         clk,
  input  logic         rst,
  input  logic         far_rst,

  input  logic         batch_start,
  input  logic [0:0]   batch_buf,
  input  logic [15:0]  batch_tag,
  input  logic [15:0]  batch_rb_count,
  input  logic [15:0]  batch_err_count,
  output logic [1:0]   region_busy,

  output logic         lr_req,
  output logic [0:0]   lr_buf,
  output logic [7:0]   lr_addr,
  input  logic [127:0] lr_rdata,

  output logic         fifo_winc,
  output logic [319:0] fifo_wdata,
  input  logic         fifo_wfull,

  input  logic [3:0]   sent_gray
);

  localparam logic [7:0] RECORD_BASE = 8'd168;
  localparam logic [5:0] ISSUE_AHEAD = 6'd8;

  logic             head_valid;
  logic [0:0]       head_buf;
  logic             next_valid;
  logic [0:0]       next_buf;
  logic [1:0][15:0] batch_tags;
  logic [1:0][15:0] batch_rb_counts;
  logic [1:0][15:0] batch_err_counts;
  logic             pop;

  logic [3:0]       sent_bin;
  logic [3:0]       sent_delta;
  logic [5:0]       commit_ptr;
  logic [5:0]       commit_next;
  logic [5:0]       issue_ptr;
  logic [5:0]       issue_base;
  logic [5:0]       issue_span;
  logic [4:0]       issue_element;
  logic [0:0]       issue_buf;
  logic             issue_batch_valid;
  logic             start;

  logic             active;
  logic             odd_lane;
  logic             capture_valid;
  logic [1:0]       capture_layer;
  logic             assemble;
  logic             record_valid;
  logic [63:0]      header;
  logic [3:0][63:0] layer_result;
  logic [63:0]      lane_half;
  logic [1:0]       element_grade;

  // ------------------------------------------------------------------------
  // Batch queue
  // ------------------------------------------------------------------------
  // Records are indexed from the first record of the head batch, so index
  // 32 to 63 belongs to the next batch. The head retires when its 32
  // records have been counted as sent.
  assign pop = commit_ptr[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_buf   <= '0;
      next_valid <= 1'b0;
      next_buf   <= '0;
    end else begin
      if (pop) begin
        head_valid <= next_valid || batch_start;
        head_buf   <= next_valid ? next_buf : batch_buf;
        next_valid <= next_valid && batch_start;
        next_buf   <= batch_buf;
      end else if (batch_start) begin
        if (head_valid) begin
          next_valid <= 1'b1;
          next_buf   <= batch_buf;
        end else begin
          head_valid <= 1'b1;
          head_buf   <= batch_buf;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      batch_tags[batch_buf]       <= batch_tag;
      batch_rb_counts[batch_buf]  <= batch_rb_count;
      batch_err_counts[batch_buf] <= batch_err_count;
    end
  end

  assign region_busy[0] = (head_valid && head_buf == 1'b0) || (next_valid && next_buf == 1'b0);
  assign region_busy[1] = (head_valid && head_buf == 1'b1) || (next_valid && next_buf == 1'b1);

  // ------------------------------------------------------------------------
  // Commit and issue pointers
  // ------------------------------------------------------------------------
  // The sent count never runs more than ISSUE_AHEAD records ahead of the
  // commit pointer, so its 4-bit difference to the pointer's low bits is the
  // number of records counted since the last cycle.
  assign sent_delta  = sent_bin - commit_ptr[3:0];
  assign commit_next = {1'b0, commit_ptr[4:0]} + {2'b00, sent_delta};
  assign issue_base  = pop ? {1'b0, issue_ptr[4:0]} : issue_ptr;
  assign issue_span  = issue_ptr - commit_ptr;

  assign issue_element     = issue_ptr[4:0];
  assign issue_buf         = issue_ptr[5] ? next_buf : head_buf;
  assign issue_batch_valid = issue_ptr[5] ? next_valid : head_valid;

  assign start = !far_rst && issue_batch_valid && (issue_span < ISSUE_AHEAD) && (!active || fifo_winc);

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_bin   <= '0;
      commit_ptr <= '0;
      issue_ptr  <= '0;
    end else begin
      sent_bin   <= sent_gray ^ (sent_gray >> 1) ^ (sent_gray >> 2) ^ (sent_gray >> 3);
      commit_ptr <= commit_next;
      // Records issued but not counted are read again after a stream reset
      if (far_rst) begin
        issue_ptr <= commit_next;
      end else begin
        issue_ptr <= issue_base + 6'(start);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Record buffer reads
  // ------------------------------------------------------------------------
  // Word 168 + 32p + 4j + l, where p is the lane pair and j the element slot
  always_ff @(posedge clk) begin
    if (rst || far_rst) begin
      active        <= 1'b0;
      lr_req        <= 1'b0;
      lr_buf        <= '0;
      lr_addr       <= RECORD_BASE;
      capture_valid <= 1'b0;
      capture_layer <= '0;
      assemble      <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      if (start) begin
        active  <= 1'b1;
        lr_req  <= 1'b1;
        lr_buf  <= issue_buf;
        lr_addr <= RECORD_BASE + {2'b00, issue_element[4], issue_element[2:0], 2'b00};
      end else begin
        if (fifo_winc) begin
          active <= 1'b0;
        end
        if (lr_req) begin
          lr_req       <= (lr_addr[1:0] != 2'd3);
          lr_addr[1:0] <= lr_addr[1:0] + 2'd1;
        end
      end
      capture_valid <= lr_req;
      capture_layer <= lr_addr[1:0];
      assemble      <= capture_valid && (capture_layer == 2'd3);
      if (assemble) begin
        record_valid <= 1'b1;
      end else if (fifo_winc) begin
        record_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Record assembly
  // ------------------------------------------------------------------------
  assign lane_half = odd_lane ? lr_rdata[127:64] : lr_rdata[63:0];

  assign element_grade = max_grade(max_grade(layer_result[0][63:62], layer_result[1][63:62]),
                                   max_grade(layer_result[2][63:62], layer_result[3][63:62]));

  always_ff @(posedge clk) begin
    if (start) begin
      odd_lane       <= issue_element[3];
      header[15:0]   <= batch_tags[issue_buf];
      header[23:16]  <= {3'b000, issue_element};
      header[25:24]  <= 2'd0;
      header[31:26]  <= 6'd0;
      header[47:32]  <= batch_rb_counts[issue_buf];
      header[63:48]  <= batch_err_counts[issue_buf];
    end
    if (capture_valid) begin
      layer_result[capture_layer] <= lane_half;
    end
    if (assemble) begin
      header[25:24] <= element_grade;
    end
  end

  function automatic logic [1:0] max_grade(input logic [1:0] a, input logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // ------------------------------------------------------------------------
  // Record FIFO write
  // ------------------------------------------------------------------------
  assign fifo_winc  = record_valid && !fifo_wfull && !far_rst;
  assign fifo_wdata = {layer_result[3], layer_result[2], layer_result[1], layer_result[0], header};

endmodule
