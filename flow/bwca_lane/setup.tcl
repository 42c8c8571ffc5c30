# ============================================================================
# setup.tcl : stage setup of the element lane
# ============================================================================

source $::env(FLOW_COMMON)/setup.tcl

# Lane signals stay on M1 to M6, so signal wires are estimated on the layers
# that the lane can use.
set_wire_rc -signal -layers {M2 M3 M4 M5 M6}
