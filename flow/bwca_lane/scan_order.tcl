# ============================================================================
# scan_order.tcl : lane chains ordered by clock arrival
# ============================================================================

source $::env(FLOW_COMMON)/scan.tcl

scan_reorder clk_core {0 1 2} $::env(RESULTS_DIR)/scan_chains.txt
