# ============================================================================
# bwca_func.sdc : functional mode of the top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ---------------------------------------------------------------- clk_stream
create_clock -name clk_stream -period 2000 [get_ports clk_stream]
set_clock_uncertainty -setup 60 [get_clocks clk_stream]
set_clock_uncertainty -hold 8 [get_clocks clk_stream]

# ---------------------------------------------------------------- crossings
# The two clocks are asynchronous. Every path between them is a FIFO pointer,
# a FIFO storage word or a reset state, each read behind a synchronizer, so
# it is bounded to one core period and has no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_clocks clk_core]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_stream]
set_false_path -hold -from [get_clocks clk_stream] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_stream]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells carry twice the derate of
# the kit's corner libraries.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ---------------------------------------------------------------- mode
# Function holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# The lane's timing views carry no transition limit on their pins, so the
# kit's limit of 320 ps is set on the whole design. Without it neither the
# repair nor sign-off judged the lanes' inputs: on the top's routed
# database of 2026-12-26 (third sign-off run) 1,436 of them, on 414
# broadcast nets, read up to 1,742.6 ps at SS.
set_max_transition 320 [current_design]

# ---------------------------------------------------------------- s_axis
set stream_edge [at_mean_arrival clk_stream]
set s_axis_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$stream_edge -max 800 $s_axis_inputs
set_input_delay {*}$stream_edge -min 800 $s_axis_inputs
set_output_delay {*}$stream_edge -max 900 [get_ports s_axis_tready]
set_output_delay {*}$stream_edge -min 0 [get_ports s_axis_tready]

# ---------------------------------------------------------------- m_axis
set m_axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$stream_edge -max 800 $m_axis_outputs
set_output_delay {*}$stream_edge -min 0 $m_axis_outputs
set_input_delay {*}$stream_edge -max 900 [get_ports m_axis_tready]
set_input_delay {*}$stream_edge -min 900 [get_ports m_axis_tready]

# ---------------------------------------------------------------- resets
# The reset pins are asynchronous to both clocks. Each reaches its own reset
# synchronizer and, in test mode, the far-reset bypass, within one core period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_core_n rst_stream_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_stream_n}]

# ---------------------------------------------------------------- test ports
# Scan enable and test mode reach registers of both domains.
set core_edge [at_mean_arrival clk_core]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max 471 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$stream_edge -max 800 -add_delay $test_inputs
set_input_delay {*}$stream_edge -min 0 -add_delay $test_inputs

# Chains 0 to 27 hold core flops, the first twelve through one lane chain
# each, and chains 28 to 31 stream flops. Each is timed against its own clock.
set core_scan_in {}
set core_scan_out {}
for { set index 0 } { $index < 28 } { incr index } {
  lappend core_scan_in "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set stream_scan_in [get_ports {scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set stream_scan_out [get_ports {scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]
set_input_delay {*}$core_edge -max 471 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 471 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$stream_edge -max 800 $stream_scan_in
set_input_delay {*}$stream_edge -min 0 $stream_scan_in
set_output_delay {*}$stream_edge -max 800 $stream_scan_out
set_output_delay {*}$stream_edge -min 0 $stream_scan_out
