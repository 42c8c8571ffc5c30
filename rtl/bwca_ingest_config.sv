// ============================================================================
// bwca_ingest_config.sv : current configuration and buffer sets
// ============================================================================

module bwca_ingest_config
  import bwca_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // configuration packet beat, written when write is high
  input  logic [255:0] beat,
  input  logic         write,

  // fill events
  input  logic         fill_start,
  input  logic [0:0]   start_buffer,
  input  logic         fill_complete,
  input  logic         fill_drop,
  input  logic [0:0]   fill_buffer,

  output cfg_t         cfg_set0,
  output cfg_t         cfg_set1
);

  function automatic logic [7:0] field8(input logic [255:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  function automatic logic [31:0] field32(input logic [255:0] data, input int index);
    return {field8(data, index), field8(data, index + 1),
            field8(data, index + 2), field8(data, index + 3)};
  endfunction

  // ---------------------------------------------------------------- packet fields
  // The checks have already limited each value to the width of its field
  cfg_t packet;

  assign packet.rb_tag  = {field8(beat, 8), field8(beat, 9)};
  assign packet.lambda  = LAMBDA_W'(field32(beat, 12));
  assign packet.ilambda = ILAMBDA_W'(field32(beat, 16));
  assign packet.delta   = DELTA_W'(field32(beat, 20));
  assign packet.t_pass  = {field8(beat, 24), field8(beat, 25)};
  assign packet.t_warn  = {field8(beat, 26), field8(beat, 27)};

  // ---------------------------------------------------------------- sets
  // Every configuration packet writes the current configuration, also during
  // a fill. The filling buffer's set keeps the value from the start of the
  // fill until the fill completes and takes the current one, or until the
  // fill is dropped and the current one is restored from it. No unit reads
  // the set of a buffer while it fills.
  cfg_t current;
  cfg_t filled;
  logic take_packet;

  // The defaults enter through the restore path, so current has a plain
  // enable and synthesis gates its clock like that of the sets
  assign filled      = rst ? DEFAULT_CFG : fill_buffer ? cfg_set1 : cfg_set0;
  assign take_packet = write && !rst;

  always_ff @(posedge clk) begin
    if (rst || write || fill_drop) begin
      current <= take_packet ? packet : filled;
    end
  end

  // The sets reach their defaults through the current configuration in the
  // second cycle of a reset. Each set bit then has one data source and a
  // plain enable.
  logic load0;
  logic load1;

  assign load0 = rst || (fill_start && start_buffer == 1'b0) || (fill_complete && fill_buffer == 1'b0);
  assign load1 = rst || (fill_start && start_buffer == 1'b1) || (fill_complete && fill_buffer == 1'b1);

  always_ff @(posedge clk) begin
    if (load0) begin
      cfg_set0 <= current;
    end
    if (load1) begin
      cfg_set1 <= current;
    end
  end

endmodule
