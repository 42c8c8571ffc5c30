// ============================================================================
// bwca_ingest_check.sv : header field and tkeep checks
// ============================================================================

module bwca_ingest_check (
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,

  output logic         uplane_ok,
  output logic         cplane_ok,
  output logic         config_ok,
  output logic         layer_zero_id,
  output logic         config_id,
  output logic         eaxc_is_layer,
  output logic [5:0]   eaxc,
  output logic [5:0]   symbol,
  output logic [2:0]   exponent,

  output logic         keep_full,
  output logic         keep_uplane_last,
  output logic         keep_28
);

  function automatic logic [7:0] field8(input logic [255:0] data, input int index);
    return data[8*index +: 8];
  endfunction

  function automatic logic [15:0] field16(input logic [255:0] data, input int index);
    return {data[8*index +: 8], data[8*index+8 +: 8]};
  endfunction

  function automatic logic [31:0] field32(input logic [255:0] data, input int index);
    return {field16(data, index), field16(data, index + 2)};
  endfunction

  // ---------------------------------------------------------------- common header
  logic [15:0] payload_size;
  logic [15:0] eaxc_id;
  logic        revision_ok;
  logic        type_uplane;
  logic        type_cplane;
  logic        type_config;
  logic        eaxc_uplane;

  assign payload_size = field16(tdata, 2);
  assign eaxc_id      = field16(tdata, 4);
  assign revision_ok  = field8(tdata, 0) == 8'h10;
  assign type_uplane  = field8(tdata, 1) == 8'h00;
  assign type_cplane  = field8(tdata, 1) == 8'h02;
  assign type_config  = field8(tdata, 1) == 8'h40;

  assign eaxc_is_layer = eaxc_id[15:2] == 14'd0;
  assign eaxc_uplane   = eaxc_is_layer || eaxc_id[15:5] == 11'd1;
  assign eaxc          = eaxc_id[5:0];
  assign layer_zero_id = type_cplane && eaxc_id == 16'd0;
  assign config_id     = type_config;

  // ---------------------------------------------------------------- U-plane
  logic [7:0] comp_param;

  assign comp_param = field8(tdata, 16);
  assign symbol     = tdata[8*11 +: 6];
  assign exponent   = comp_param[2:0];

  // An exponent above 7 is refused, so bit 3 must be clear
  assign uplane_ok = revision_ok
                  && type_uplane
                  && payload_size == 16'd40
                  && eaxc_uplane
                  && field8(tdata, 8) == 8'h10
                  && field8(tdata, 15) == 8'd1
                  && comp_param[7:3] == 5'd0;

  // ---------------------------------------------------------------- C-plane
  assign cplane_ok = revision_ok
                  && type_cplane
                  && payload_size == 16'd152
                  && eaxc_is_layer
                  && field8(tdata, 8) == 8'h10
                  && field8(tdata, 12) == 8'd1
                  && field8(tdata, 13) == 8'd1
                  && field8(tdata, 19) == 8'd1
                  && tdata[8*21 +: 4] == 4'd14
                  && tdata[8*22 + 7]
                  && field8(tdata, 24) == 8'h01
                  && field8(tdata, 25) == 8'd33
                  && field8(tdata, 26) == 8'h00;

  // ---------------------------------------------------------------- configuration
  logic [31:0] lambda;
  logic [31:0] ilambda;
  logic [31:0] delta;
  logic        lambda_ok;
  logic        ilambda_ok;
  logic        delta_ok;

  assign lambda  = field32(tdata, 12);
  assign ilambda = field32(tdata, 16);
  assign delta   = field32(tdata, 20);

  // Range limits are powers of two, so each compare reduces to a few bits
  assign lambda_ok  = lambda[31:18] == 14'd0
                   && (lambda[17] ? lambda[16:0] == 17'd0 : lambda[16]);
  assign ilambda_ok = ilambda[31:17] == 15'd0
                   && (ilambda[16] ? ilambda[15:0] == 16'd0 : ilambda[15]);
  assign delta_ok   = delta[31:25] == 7'd0
                   && delta[24:0] != 25'd0;

  assign config_ok = revision_ok
                  && type_config
                  && payload_size == 16'd24
                  && eaxc_id == 16'd0
                  && field16(tdata, 10) == 16'd0
                  && lambda_ok
                  && ilambda_ok
                  && delta_ok;

  // ---------------------------------------------------------------- tkeep
  assign keep_full        = &tkeep;
  assign keep_uplane_last = tkeep == 32'h0000_0fff;
  assign keep_28          = tkeep == 32'h0fff_ffff;

endmodule
