# ============================================================================
# read_levels.tcl : the top linked with its lanes, with their parasitics
# ============================================================================

proc level_of { name } {
  foreach lane $::levels(lanes) {
    if { [string first "$lane/" $name] == 0 } {
      return $lane
    }
  }
  return top
}

# Sign-off writes a SPEF with the divider | when names hold a slash, so the
# divider is taken from each file.
proc read_level_spef { file args } {
  set header [open $file]
  set divider /
  while { [gets $header line] >= 0 && ![string match {\*D_NET*} $line] } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
      break
    }
  }
  close $header
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# ---------------------------------------------------------------- design
suppress_msg 1212
foreach lib $::levels(libs) {
  read_liberty $lib
}
read_verilog $::levels(lane)
read_verilog $::levels(top)
link_design bwca

# ---------------------------------------------------------------- parasitics
# The lane's SPEF is read once for each copy. Without SPEF the wires are
# ideal, which only serves to prove a check on a placed netlist.
if { $::levels(top_spef) ne "" } {
  read_level_spef $::levels(top_spef)
  foreach lane $::levels(lanes) {
    read_level_spef $::levels(lane_spef) -path $lane
  }
}
