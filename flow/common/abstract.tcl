# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a placed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The views are written without the clock port's driving cell, which the
# timing model would otherwise add to every arc.
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set views_sdc $::env(OBJECTS_DIR)/views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell*get_ports {clk_core}*" $line] } {
    puts $target $line
  }
}
close $source
close $target
read_sdc $views_sdc
source $::env(LAYER_PARASITICS_FILE)

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
