// ============================================================================
// bwca_serializer.sv : record FIFO entries to five m_axis beats
// ============================================================================

module bwca_serializer (
  input  logic         clk,
  input  logic         rst,
  input  logic         far_rst,

  input  logic         fifo_rempty,
  input  logic [319:0] fifo_rdata,
  output logic         fifo_rinc,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic [3:0]   sent_gray
);

  logic         busy;
  logic [4:0]   beat;
  logic         uncounted;
  logic [319:0] record;
  logic         take;
  logic         handshake;
  logic         record_done;
  logic [3:0]   sent_count;
  logic [3:0]   sent_count_next;

  // ------------------------------------------------------------------------
  // Entry copy
  // ------------------------------------------------------------------------
  assign take      = !busy && !far_rst && !fifo_rempty;
  assign fifo_rinc = take;

  always_ff @(posedge clk) begin
    if (take) begin
      record <= fifo_rdata;
    end
  end

  // ------------------------------------------------------------------------
  // Beat sequence
  // ------------------------------------------------------------------------
  // The own reset is asserted asynchronously, and gating tvalid with it
  // drops the port in the same instant instead of at the next edge.
  assign m_axis_tvalid = busy && !rst;
  assign handshake     = m_axis_tvalid && m_axis_tready;
  assign record_done   = handshake && beat[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      beat      <= 5'b00001;
      uncounted <= 1'b0;
    end else begin
      if (take) begin
        busy      <= 1'b1;
        uncounted <= 1'b0;
      end else if (record_done) begin
        busy <= 1'b0;
      end
      if (handshake) begin
        beat <= {beat[3:0], beat[4]};
      end
      if (far_rst && busy) begin
        uncounted <= 1'b1;
      end
    end
  end

  // One-hot beat select keeps m_axis_tready off the 320-bit copy
  always_comb begin
    m_axis_tdata = '0;
    for (int i = 0; i < 5; i++) begin
      m_axis_tdata = m_axis_tdata | ({64{beat[i]}} & record[64*i +: 64]);
    end
  end

  assign m_axis_tlast = beat[4];

  // ------------------------------------------------------------------------
  // Sent count
  // ------------------------------------------------------------------------
  // Cleared by the core reset only. A stream reset keeps it, so the core
  // resumes at the first record not wholly accepted.
  assign sent_count_next = sent_count + 4'd1;

  always_ff @(posedge clk) begin
    if (far_rst) begin
      sent_count <= '0;
      sent_gray  <= '0;
    end else if (record_done && !uncounted) begin
      sent_count <= sent_count_next;
      sent_gray  <= sent_count_next ^ (sent_count_next >> 1);
    end
  end

endmodule
