# ============================================================================
# bwca_lane_shift.sdc : scan shift mode of the element lane
# ============================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register file views are typical only, so their cells carry
# twice the derate of the kit's corner libraries.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# ---------------------------------------------------------------- mode
# Shift selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- tester ports
set lane_inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
