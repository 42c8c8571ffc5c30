# ============================================================================
# extract_routed.tcl : parasitics of the detailed-routed database
# ============================================================================
#
# The hold ECO times the routed level on extracted parasitics. Extraction
# rewrites the wires it reads in memory and drops the router's patches
# (min-area and corner fixes): a database written after it gave thousands
# of min-area and via-enclosure markers, and an incremental route on top
# of it found its own old wires in conflict and stalled. So extraction runs
# in a session of its own that writes nothing but the SPEF, and the ECO
# reads the router's file untouched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_drt.spef
