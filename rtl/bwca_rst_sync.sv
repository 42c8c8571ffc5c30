// ============================================================================
// bwca_rst_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module bwca_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_meta;
  logic sync_out;

  // These are the only flops of the design with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b1;
      sync_out  <= 1'b1;
    end else begin
      sync_meta <= 1'b0;
      sync_out  <= sync_meta;
    end
  end

  // Scan bypass: the pin drives the domain reset directly in test_mode
  assign rst = test_mode ? !rst_n : sync_out;

endmodule
