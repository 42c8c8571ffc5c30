# ============================================================================
# route_clean.tcl : one more detailed route on a routed database
# ============================================================================
#
# The post-route repair calls this in a session of its own when its route
# ends with router markers: a new detailed_route starts again from its
# first, widest passes on the written wires. ECO_DB names the database,
# which is written back; ECO_DRC the marker report.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set route_args [list -output_drc $::env(ECO_DRC) -verbose 1 -droute_end_iter 20]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "The clean-up route leaves unrouted nets."
}
orfs_write_db $::env(ECO_DB)
