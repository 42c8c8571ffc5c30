# ============================================================================
# bwca_flow.sdc : implementation constraints of the top level
# ============================================================================

source flow/sdc/bwca_func.sdc

# The flow times scan_en and test_mode as ordinary inputs, so that the shift
# paths get hold repair with the functional ones. Sign-off fixes them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both ports are static within a mode. Their functional budget of 40% of the
# period, taken against the other clock's bound on crossings, would ask for
# impossible paths into the stream ports, so here they count from the edge.
set_input_delay {*}$core_edge -max 0 $test_inputs
set_input_delay {*}$stream_edge -max 0 -add_delay $test_inputs
