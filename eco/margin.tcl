# ============================================================================
# margin.tcl : setup of a routed database at the slow corner
# ============================================================================

foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)

# The mode's SDC counts the port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Setup at the slow corner, %-22s %-24s worst %8.2f ps, TNS %10.2f ps" \
  "$::env(MARGIN_LABEL):" [file tail $::env(MARGIN_SDC)] $worst $total]
