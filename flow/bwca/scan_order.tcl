# ============================================================================
# scan_order.tcl : top chains ordered by clock arrival
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

set chains {}
for { set index 0 } { $index < 28 } { incr index } {
  lappend chains $index
}
scan_reorder clk_core $chains $::env(RESULTS_DIR)/scan_chains.txt
scan_reorder clk_stream {28 29 30 31} $::env(RESULTS_DIR)/scan_chains.txt
