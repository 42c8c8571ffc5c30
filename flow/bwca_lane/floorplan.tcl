# ============================================================================
# floorplan.tcl : scan flops and clock gate test enables of the lane
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

scan_swap_flops scan_en
scan_open_clock_gates test_mode
