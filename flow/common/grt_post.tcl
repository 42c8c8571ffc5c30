# ============================================================================
# grt_post.tcl : slew repair on global route parasitics
# ============================================================================

# Timing was repaired after the tree. Hold buffers added here crowded the
# lane's channel so much that neither an incremental nor a fresh reroute
# converged, so only slew and load are repaired on the routed estimates.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
