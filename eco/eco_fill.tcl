# ============================================================================
# eco_fill.tcl : fill and write of the top's ECO after its clock round
# ============================================================================
#
# The clock round (hold_eco.tcl on the ECO's filled database) writes the
# routed database ECO_OUTPUT without fill. This stage fills it and writes
# it as the ECO's 6_1_fill.odb, which the final report and the GDS read,
# with the frozen level's constraints, and reads its setup at the slow
# corner on the raised rules' extraction, as eco_repair.tcl does.

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/sessions.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
if { ![design_is_routed] } {
  error "The clock round's database $::env(ECO_OUTPUT).odb has unrouted nets."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc

set eco_spef $::env(OBJECTS_DIR)/eco_routed.spef
extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(RCX_RULES) $eco_spef
margin $::env(RESULTS_DIR)/6_1_fill.odb $eco_spef "ECO clock round, raised rules"
