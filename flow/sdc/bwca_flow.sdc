# ============================================================================
# bwca_flow.sdc : implementation constraints of the top level
# ============================================================================

source flow/sdc/bwca_func.sdc

# The flow times scan_en and test_mode as ordinary inputs, so that the shift
# paths get hold repair with the functional ones. Sign-off fixes them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both ports are static within a mode, so the flow repairs no setup from
# them. After the tree their functional budgets count from the registers'
# mean arrival, several hundred picoseconds into the period, and the crossing
# bound then asks an impossible path of test_mode into s_axis_tready. Sign-off
# holds them by case analysis in function and times them in shift.
set_false_path -setup -from $test_inputs
