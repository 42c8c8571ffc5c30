# ============================================================================
# clock_slew_probe.tcl : register clock-pin slews of a routed database
# ============================================================================
#
# Lists the 40 register clock pins with the most slew at the loaded corner,
# with each one's clock net, driver and distance from the driver. It reads a
# routed database, its SDC and a SPEF, one corner a session:
#
#   openroad -exit -no_init eco/extract.tcl      (EXTRACT_DB, EXTRACT_RULES,
#                                                  EXTRACT_SPEF set)
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/bwca_lane/config.mk \
#     WORK_HOME=<work folder> CORNERS=typical RUN_SCRIPT=$PWD/scripts/clock_slew_probe.tcl \
#     PROBE_DB=<6_final.odb> PROBE_SDC=<6_final.sdc> PROBE_SPEF=<spef> run
#
# It is a diagnostic: make and CI do not run it, and it judges nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
foreach c $::env(CORNERS) { read_spef -corner $c $::env(PROBE_SPEF) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } { continue }
  set driver ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
  if { $driver eq "" } { continue }
  lassign [[$driver getInst] getLocation] dx dy
  foreach it [$net getITerms] {
    if { [$it isOutputSignal] } { continue }
    set inst [$it getInst]
    if { [[$it getMTerm] getName] ne "CLK" } { continue }
    lassign [$inst getLocation] x y
    set d [expr {(abs($x-$dx)+abs($y-$dy))/double($dbu)}]
    set s [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    lappend rows [list $s [$inst getName] [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $d [expr {[llength [$net getITerms]]-1}]]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "PROBE corners=$::env(CORNERS) pins=[llength $rows]"
foreach r [lrange $rows 0 39] {
  lassign $r s i n dr m d k
  puts [format "PROBE %7.2f ps  %-40s net %-40s drv %s (%s) %5.1f um sinks %d" $s $i $n $dr $m $d $k]
}
