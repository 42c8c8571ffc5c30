// ============================================================================
// bwca_xreset_tb.sv : control outputs known after reset from all-X
// ============================================================================

`timescale 1ns/1ps

module bwca_xreset_tb;

  import bwca_pkg::*;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real CORE_HALF_NS   = 0.588;
  localparam real STREAM_HALF_NS = 1.0;
  localparam real RESET_START_NS = 1.0;
  localparam real RESET_NS       = 20.0;
  localparam real WATCH_NS       = 4000.0;
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam int  MAX_REPORTS    = 10;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // The resets stay X until they are asserted, and nothing in the design is
  // given a start value.
  logic                       clk_core     = 1'b0;
  logic                       clk_stream   = 1'b0;
  logic                       rst_core_n   = 1'bx;
  logic                       rst_stream_n = 1'bx;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic                       s_axis_tready;
  logic [63:0]                m_axis_tdata;
  logic                       m_axis_tvalid;
  logic                       m_axis_tlast;

  bwca dut (
    .clk_core      (clk_core),
    .clk_stream    (clk_stream),
    .rst_core_n    (rst_core_n),
    .rst_stream_n  (rst_stream_n),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(STREAM_HALF_NS) clk_stream = ~clk_stream;

  logic released = 1'b0;

  initial begin
    #(RESET_START_NS - SAMPLE_LEAD_NS);
    $display("xreset: before reset s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast);
    #(SAMPLE_LEAD_NS);
    rst_core_n   = 1'b0;
    rst_stream_n = 1'b0;
    #(RESET_NS);
    rst_core_n   = 1'b1;
    rst_stream_n = 1'b1;
    released     = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int edges    = 0;
  int unknowns = 0;

  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $display("xreset: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Each edge is judged by the values just before it, which are the values
  // that the neighbouring block samples there.
  always @(clk_stream) begin
    #(STREAM_HALF_NS - SAMPLE_LEAD_NS);
    if (released) begin
      edges++;
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tlast", m_axis_tlast);
    end
  end

  initial begin
    #(RESET_START_NS + RESET_NS + WATCH_NS);
    if (unknowns == 0 && edges > 0) begin
      $display("XRESET PASS: %0d clk_stream edges checked after release", edges);
    end else begin
      $display("XRESET FAIL: %0d unknown values in %0d clk_stream edges", unknowns, edges);
    end
    $finish;
  end

endmodule
