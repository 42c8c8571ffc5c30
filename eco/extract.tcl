# ============================================================================
# extract.tcl : parasitics of a routed database, in a session of its own
# ============================================================================

read_db $::env(EXTRACT_DB)

# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
