# ============================================================================
# scan.tcl : scan chains of the lane
# ============================================================================

# Three chains on clk_core, each a strip of the channel that starts and ends
# at the south edge beside the pins.
source $::env(FLOW_COMMON)/scan.tcl

set report $::env(RESULTS_DIR)/scan_chains.txt
file delete $report
scan_stitch clk_core {0 1 2} south $report
