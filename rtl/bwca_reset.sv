// ============================================================================
// bwca_reset.sv : own and far resets of both clock domains
// ============================================================================

module bwca_reset (
  input  logic clk_core,
  input  logic clk_stream,
  input  logic rst_core_n,
  input  logic rst_stream_n,
  input  logic test_mode,
  output logic core_rst,
  output logic core_far_rst,
  output logic stream_rst,
  output logic stream_far_rst
);

  logic core_far_sync;
  logic stream_far_sync;

  // ------------------------------------------------------------------------
  // Own resets
  // ------------------------------------------------------------------------
  bwca_rst_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  bwca_rst_sync u_stream_rst_sync (
    .clk       (clk_stream),
    .rst_n     (rst_stream_n),
    .test_mode (test_mode),
    .rst       (stream_rst)
  );

  // ------------------------------------------------------------------------
  // Far resets
  // ------------------------------------------------------------------------
  // The far synchronizers have no clear. Clearing one with its own domain's
  // reset would hide the other domain's reset state for two cycles after
  // release.
  bwca_sync #(.WIDTH(1)) u_core_far_sync (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (stream_rst),
    .q     (core_far_sync)
  );

  bwca_sync #(.WIDTH(1)) u_stream_far_sync (
    .clk   (clk_stream),
    .clear (1'b0),
    .d     (core_rst),
    .q     (stream_far_sync)
  );

  assign core_far_rst   = test_mode ? !rst_stream_n : core_far_sync;
  assign stream_far_rst = test_mode ? !rst_core_n   : stream_far_sync;

endmodule
