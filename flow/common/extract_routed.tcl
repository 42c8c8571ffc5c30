# ============================================================================
# extract_routed.tcl : parasitics of a routed database
# ============================================================================
#
# The post-route repair times the routed level on extracted parasitics.
# Extraction rewrites the wires it reads in memory and drops the router's
# patches (min-area and corner fixes): a database written after it gave
# thousands of min-area and via-enclosure markers, and an incremental route
# on top of it found its own old wires in conflict and stalled. So
# extraction runs in a session of its own that writes nothing but the SPEF
# (ECO_SPEF) of the database that ECO_DB names. With ECO_REPORT = 1 it also
# reads the values back and reports the timing on them.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

if { [info exists ::env(ECO_REPORT)] && $::env(ECO_REPORT) == 1 } {
  # Extraction does not annotate the timer: the values are read back, and
  # again after the SDC, whose loads are timed only then.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  puts "Routed, after the ECO:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
