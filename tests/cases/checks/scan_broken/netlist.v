// ============================================================================
// netlist.v : three scan chains, the second one broken
// ============================================================================

module scan_trio (clk_core, clk_stream, rst_core_n, scan_en, test_mode, data, enable, scan_in, scan_out);
  input clk_core;
  input clk_stream;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input data;
  input enable;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire gated_clk;
  wire d0;
  wire q00;
  wire q01;
  wire q02;
  wire q03;
  wire q10;
  wire q11;
  wire q12;
  wire q13;
  wire q20;
  wire q21;
  wire q22;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk_core), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  NAND2xp5_ASAP7_75t_R u_data (.A(data), .B(rst_core_n), .Y(d0));

  // Chain 0, four flops, half of them behind the clock gate
  SDFHx1_ASAP7_75t_L u_f00 (.CLK(clk_core), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
  SDFHx1_ASAP7_75t_L u_f01 (.CLK(gated_clk), .D(q00), .SE(scan_en), .SI(q00), .QN(q01));
  SDFHx2_ASAP7_75t_SL u_f02 (.CLK(clk_core), .D(q01), .SE(scan_en), .SI(q01), .QN(q02));
  SDFHx1_ASAP7_75t_R u_f03 (.CLK(gated_clk), .D(q02), .SE(scan_en), .SI(q02), .QN(q03));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q03), .Y(scan_out[0]));

  // Chain 1, listed with four flops, but u_f12 takes its scan input from
  // u_f10, so u_f11 is left out of the shift path
  SDFHx1_ASAP7_75t_L u_f10 (.CLK(clk_core), .D(d0), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  SDFHx1_ASAP7_75t_L u_f11 (.CLK(gated_clk), .D(q10), .SE(scan_en), .SI(q10), .QN(q11));
  SDFHx1_ASAP7_75t_L u_f12 (.CLK(clk_core), .D(q11), .SE(scan_en), .SI(q10), .QN(q12));
  SDFHx1_ASAP7_75t_L u_f13 (.CLK(gated_clk), .D(q12), .SE(scan_en), .SI(q12), .QN(q13));
  BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(q13), .Y(scan_out[1]));

  // Chain 2, three flops on the stream clock, so the pattern returns inverted
  SDFHx1_ASAP7_75t_R u_f20 (.CLK(clk_stream), .D(d0), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
  SDFHx1_ASAP7_75t_R u_f21 (.CLK(clk_stream), .D(q20), .SE(scan_en), .SI(q20), .QN(q21));
  SDFHx1_ASAP7_75t_R u_f22 (.CLK(clk_stream), .D(q21), .SE(scan_en), .SI(q21), .QN(q22));
  BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(q22), .Y(scan_out[2]));
endmodule
