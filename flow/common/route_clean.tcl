# ============================================================================
# route_clean.tcl : one more detailed route on a routed database
# ============================================================================
#
# A new detailed_route starts again from its first, widest passes on the
# written wires. ECO_DB names the database, which is written back only
# when the route ends; ECO_DRC the marker report.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set route_args [list -output_drc $::env(ECO_DRC) -verbose 1 -droute_end_iter 20]
append_env_var route_args OR_SEED -or_seed 1

# On the top's rerouted database this route stopped twelve minutes in on a
# pin without an access point (DRT-1231) of an untouched gain-unit
# register. Each stop takes the wires of the named cell's nets, and of the
# signal nets of every cell within 2 um and one row of it, and starts again.
proc inaccessible_pin { } {
  set name ""
  if { [file exists $::env(ECO_LOG)] } {
    set stream [open $::env(ECO_LOG)]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
      set name $pin
    }
    close $stream
  }
  return $name
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 2 * $dbu }]
set seen {}
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$route_args } message] } {
    break
  }
  set pin [inaccessible_pin]
  set inst [$block findInst [file dirname $pin]]
  if { $attempt == 3 || ![string match *DRT-1231* $message] || $inst eq "NULL" || [dict exists $seen $pin] } {
    utl::warn FLW 973 "The clean-up route stopped ($message); the database keeps the route it was given."
    file copy -force $::env(ECO_DRC_BEFORE) $::env(ECO_DRC)
    close [open $::env(ECO_DRC).stopped w]
    exit
  }
  dict set seen $pin 1
  set box [$inst getBBox]
  set row [expr { [$box yMax] - [$box yMin] }]
  set count 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
      || [$other_box yMax] < [$box yMin] - $row || [$other_box yMin] > [$box yMax] + $row } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  utl::warn FLW 974 "No access point on $pin: $count signal nets around it are routed again."
}
if { ![design_is_routed] } {
  error "The clean-up route leaves unrouted nets."
}
orfs_write_db $::env(ECO_DB)
