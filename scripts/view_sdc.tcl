# ============================================================================
# view_sdc.tcl : one mode's constraints of a routed level, resolved
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VIEW_SPEF)
}

# The mode's port budgets count from a register at the mean clock arrival,
# which the SDC finds only once the tree is marked as built. Written out,
# each becomes a plain -reference_pin.
set clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_SDC)
