# ============================================================================
# view_clocks.tcl : clock insertion delay of a level from its views
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# The spread of the sinks' latency is the skew that the chip sees. The
# path-based skew would add the root gates' enable checks.
report_clock_latency -include_internal_latency -digits 1
