// ============================================================================
// bwca_rf_32x46.sv : two-port 32 x 46 register file wrapper
// ============================================================================

module bwca_rf_32x46 (
  input  logic        clk,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  // Whole-word writes only, so every mask bit is tied high
  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

endmodule
