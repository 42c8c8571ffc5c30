// ============================================================================
// bwca_lane_capture.sv : element-capture macros of one lane
// ============================================================================

module bwca_lane_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic         write_bank,
  input  logic         write_half,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic         read_bank,
  input  logic         read_half,
  input  logic [7:0]   read_addr,
  input  logic [1:0]   read_sample,
  output logic [31:0]  sample
);

  // ---------------------------------------------------------------- macro ports
  logic [3:0]        write_hit;
  logic [3:0]        read_hit;
  logic [3:0]        macro_ce;
  logic [3:0][7:0]   macro_addr;
  logic [3:0][127:0] macro_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_port
    assign write_hit[m]  = write && ({write_bank, write_half} == 2'(m));
    assign read_hit[m]   = read && ({read_bank, read_half} == 2'(m));
    assign macro_ce[m]   = write_hit[m] | read_hit[m];
    assign macro_addr[m] = write_hit[m] ? write_addr : read_addr;
  end

  bwca_sram_256x128 u_cap_b0_h0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (write_hit[0]),
    .addr  (macro_addr[0]),
    .wdata (write_data),
    .rdata (macro_rdata[0])
  );

  bwca_sram_256x128 u_cap_b0_h1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (write_hit[1]),
    .addr  (macro_addr[1]),
    .wdata (write_data),
    .rdata (macro_rdata[1])
  );

  bwca_sram_256x128 u_cap_b1_h0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (write_hit[2]),
    .addr  (macro_addr[2]),
    .wdata (write_data),
    .rdata (macro_rdata[2])
  );

  bwca_sram_256x128 u_cap_b1_h1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (write_hit[3]),
    .addr  (macro_addr[3]),
    .wdata (write_data),
    .rdata (macro_rdata[3])
  );

  // ---------------------------------------------------------------- read data
  logic       read_d;
  logic [1:0] read_macro_d;
  logic [1:0] read_sample_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d <= 1'b0;
    end else begin
      read_d <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_macro_d  <= {read_bank, read_half};
      read_sample_d <= read_sample;
    end
  end

  logic [127:0] read_word;

  assign read_word = macro_rdata[read_macro_d];

  always_ff @(posedge clk) begin
    if (read_d) begin
      sample <= read_word[32 * read_sample_d +: 32];
    end
  end

endmodule
