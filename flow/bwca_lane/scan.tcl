# ============================================================================
# scan.tcl : scan chains of the lane
# ============================================================================

# Three chains on clk_core, each a strip of the channel that starts and ends
# at the south edge beside the pins.
source $::env(FLOW_COMMON)/scan.tcl

set report $::env(RESULTS_DIR)/scan_chains.txt
file delete $report
scan_stitch clk_core {0 1 2} south $report

# The scan enable gets its own buffer tree, 16 pins to a leaf buffer.
scan_enable_tree scan_en 16 BUFx4_ASAP7_75t_L
