// ============================================================================
// bwca_afifo.sv : asynchronous FIFO with Gray pointers
// ============================================================================

module bwca_afifo #(
  parameter int WIDTH      = 289,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             winc,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,

  input  logic             rclk,
  input  logic             rrst,
  input  logic             rinc,
  output logic [WIDTH-1:0] rdata,
  output logic             rempty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  // Full when the next write pointer equals the read pointer with its two
  // top Gray bits inverted
  localparam logic [PTR_W-1:0] FULL_MASK = PTR_W'(3) << (DEPTH_LOG2 - 1);

  // Each flag leaves reset set and stays set for three cycles while the
  // cleared synchronizer refills, so a pointer value from before the other
  // half was cleared is never used.
  localparam logic [1:0] FLAG_HOLD = 2'd3;

  logic [DEPTH-1:0][WIDTH-1:0] mem;

  logic [PTR_W-1:0] wptr_bin;
  logic [PTR_W-1:0] wptr_gray;
  logic [PTR_W-1:0] wptr_bin_next;
  logic [PTR_W-1:0] wptr_gray_next;
  logic [PTR_W-1:0] rptr_gray_sync;
  logic             wfull_reg;
  logic [1:0]       wfull_hold;
  logic             write;

  logic [PTR_W-1:0] rptr_bin;
  logic [PTR_W-1:0] rptr_gray;
  logic [PTR_W-1:0] rptr_bin_next;
  logic [PTR_W-1:0] rptr_gray_next;
  logic [PTR_W-1:0] wptr_gray_sync;
  logic             rempty_reg;
  logic [1:0]       rempty_hold;
  logic             read;

  // ------------------------------------------------------------------------
  // Write half
  // ------------------------------------------------------------------------
  assign write          = winc && !wfull_reg;
  assign wptr_bin_next  = wptr_bin + PTR_W'(write);
  assign wptr_gray_next = wptr_bin_next ^ (wptr_bin_next >> 1);

  bwca_sync #(.WIDTH(PTR_W)) u_rptr_sync (
    .clk   (wclk),
    .clear (wrst),
    .d     (rptr_gray),
    .q     (rptr_gray_sync)
  );

  always_ff @(posedge wclk) begin
    if (wrst) begin
      wptr_bin   <= '0;
      wptr_gray  <= '0;
      wfull_reg  <= 1'b1;
      wfull_hold <= FLAG_HOLD;
    end else begin
      wptr_bin   <= wptr_bin_next;
      wptr_gray  <= wptr_gray_next;
      wfull_reg  <= (wfull_hold > 2'd1) || (wptr_gray_next == (rptr_gray_sync ^ FULL_MASK));
      wfull_hold <= wfull_hold - 2'((wfull_hold != 2'd0));
    end
  end

  always_ff @(posedge wclk) begin
    if (write && !wrst) begin
      mem[wptr_bin[DEPTH_LOG2-1:0]] <= wdata;
    end
  end

  assign wfull = wfull_reg;

  // ------------------------------------------------------------------------
  // Read half
  // ------------------------------------------------------------------------
  assign read           = rinc && !rempty_reg;
  assign rptr_bin_next  = rptr_bin + PTR_W'(read);
  assign rptr_gray_next = rptr_bin_next ^ (rptr_bin_next >> 1);

  bwca_sync #(.WIDTH(PTR_W)) u_wptr_sync (
    .clk   (rclk),
    .clear (rrst),
    .d     (wptr_gray),
    .q     (wptr_gray_sync)
  );

  // Empty is registered behind the synchronizer. The extra stage orders a
  // pointer cleared by a reset of the write half after the far reset that
  // comes with it, since both cross with at most one period of skew.
  always_ff @(posedge rclk) begin
    if (rrst) begin
      rptr_bin    <= '0;
      rptr_gray   <= '0;
      rempty_reg  <= 1'b1;
      rempty_hold <= FLAG_HOLD;
    end else begin
      rptr_bin    <= rptr_bin_next;
      rptr_gray   <= rptr_gray_next;
      rempty_reg  <= (rempty_hold > 2'd1) || (rptr_gray_next == wptr_gray_sync);
      rempty_hold <= rempty_hold - 2'((rempty_hold != 2'd0));
    end
  end

  // Show-ahead read of the storage word at the read pointer
  assign rdata  = mem[rptr_bin[DEPTH_LOG2-1:0]];
  assign rempty = rempty_reg;

endmodule
