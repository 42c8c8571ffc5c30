# ============================================================================
# setup.tcl : layer RC and estimates shared by both levels
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------- power layers
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# ---------------------------------------------------------------- clock wires
# Clock nets are routed on M5 and above, so they are estimated with M5 and not
# with the platform's 51 ohm per um average.
set_wire_rc -clock -layer M5
