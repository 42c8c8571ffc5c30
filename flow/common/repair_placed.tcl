# ============================================================================
# repair_placed.tcl : setup repair before detailed placement
# ============================================================================

# The stock placement stage repairs only slew and load. Setup is repaired
# here as well, so that the placed slack is a measure of the floorplan, and
# the detailed placer legalizes what the repair moved.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_tns
report_wns

source $::env(FLOW_COMMON)/supplies.tcl
