# ============================================================================
# setup.tcl : stage setup of the top level
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

set_wire_rc -signal -layers {M2 M3 M4 M5 M6 M7}
