# ============================================================================
# check_view_sdc.tcl : read one hand-off SDC with Liberty and netlist
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)

puts "check_view_sdc: reading $::env(VIEW_SDC)"
if { [catch { read_sdc $::env(VIEW_SDC) } message] } {
  puts "Error: $message"
  exit 1
}

set clocks [llength [all_clocks]]
if { $clocks == 0 } {
  puts "Error: no clock defined"
  exit 1
}
puts "check_view_sdc: read [file tail $::env(VIEW_SDC)] with $clocks clocks on [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
