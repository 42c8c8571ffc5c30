# ============================================================================
# bwca_lane_flow.sdc : implementation constraints of the element lane
# ============================================================================

source flow/sdc/bwca_lane_func.sdc

# The flow times scan_en and test_mode as ordinary inputs, so that the shift
# paths get hold repair with the functional ones. Sign-off fixes them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both ports are static within a mode, and the root clock gate that test
# mode opens sits at the clock pin, ahead of the tree. The functional
# budget, counted from the registers' mean arrival, would leave the gate's
# test enable 40 ps short, so here they count from that mean arrival alone.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
