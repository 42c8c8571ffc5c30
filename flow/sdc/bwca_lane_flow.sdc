# ============================================================================
# bwca_lane_flow.sdc : implementation constraints of the element lane
# ============================================================================

source flow/sdc/bwca_lane_func.sdc

# The flow times scan_en and test_mode as ordinary inputs, so that the shift
# paths get hold repair with the functional ones. Sign-off fixes them by mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
