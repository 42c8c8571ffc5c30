// ============================================================================
// bwca_ingest_layer.sv : layer-capture read, merge and write
// ============================================================================

module bwca_ingest_layer (
  input  logic         clk,
  input  logic         rst,

  // one layer packet, held by the parser while run is high
  input  logic         run,
  input  logic [1:0]   layer,
  input  logic [7:0]   base,
  output logic [3:0]   sample_index,
  input  logic [31:0]  sample,
  output logic         done,

  // layer-capture macro port
  output logic         lc_req,
  output logic         lc_we,
  output logic [7:0]   lc_addr,
  output logic [127:0] lc_wdata,
  input  logic         lc_grant,
  input  logic [127:0] lc_rdata
);

  localparam logic [3:0] WORDS = 4'd12;

  logic         first_layer;
  logic [3:0]   next_index;
  logic [7:0]   next_addr;
  logic         flight;
  logic [3:0]   flight_index;
  logic [7:0]   flight_addr;
  logic         hold;
  logic [7:0]   hold_addr;
  logic [127:0] hold_word;

  assign first_layer = layer == 2'd0;

  // ---------------------------------------------------------------- port
  logic more;
  logic write_granted;
  logic read_granted;

  assign more          = next_index != WORDS;
  assign lc_req        = run && (hold || (more && !first_layer));
  assign lc_we         = hold;
  assign lc_addr       = hold ? hold_addr : next_addr;
  assign lc_wdata      = hold_word;
  assign write_granted = run && hold && lc_grant;
  assign read_granted  = run && !hold && more && !first_layer && lc_grant;

  assign done         = !more && !hold && !flight;
  assign sample_index = first_layer ? next_index : flight_index;

  // ---------------------------------------------------------------- merge
  // Layer 0 writes its sample into all four slots without a read, and the
  // later layers replace their own slot. Read data is valid only in the cycle
  // after a granted read. When the held word cannot leave in that cycle, the
  // data is dropped and the word is read again, which keeps a single merge
  // register.
  logic         load_first;
  logic         load_merge;
  logic         rewind;
  logic [127:0] merged;

  assign load_first = run && first_layer && more && (!hold || lc_grant);
  assign load_merge = run && flight && (!hold || lc_grant);
  assign rewind     = run && flight && hold && !lc_grant;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (first_layer || layer == 2'(slot)) begin
        merged[32*slot +: 32] = sample;
      end else begin
        merged[32*slot +: 32] = lc_rdata[32*slot +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first || load_merge) begin
      hold_word <= merged;
      hold_addr <= first_layer ? next_addr : flight_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      flight_index <= next_index;
      flight_addr  <= next_addr;
    end
  end

  // ---------------------------------------------------------------- progress
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      next_index <= '0;
      next_addr  <= base;
      flight     <= 1'b0;
      hold       <= 1'b0;
    end else begin
      flight <= read_granted;

      if (load_first || load_merge) begin
        hold <= 1'b1;
      end else if (write_granted) begin
        hold <= 1'b0;
      end

      if (rewind) begin
        next_index <= flight_index;
        next_addr  <= flight_addr;
      end else if (load_first || read_granted) begin
        next_index <= next_index + 4'd1;
        next_addr  <= next_addr + 8'd1;
      end
    end
  end

endmodule
