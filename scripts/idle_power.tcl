# ============================================================================
# idle_power.tcl : standard-cell power of one simulated activity
# ============================================================================

source [file join [file dirname [info script]] read_levels.tcl]

# ---------------------------------------------------------------- ports
# Only the drivers and loads of the mode's SDC are taken. No clock is
# defined, because OpenSTA would then run every clock pin at the SDC's rate
# and hide the clock gating that the idle target rests on.
set sdc [open $::power(sdc)]
foreach line [split [read $sdc] \n] {
  if { [regexp {^\s*(set_driving_cell|set_load|set_input_transition)\s} $line] } {
    eval $line
  }
}
close $sdc

# ---------------------------------------------------------------- activity
# Each line holds a net, its transitions per ns and its duty. Names are
# compared without the backslashes of escaped identifiers.
set activity [dict create]
set table [open $::power(activity)]
while { [gets $table line] >= 0 } {
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $table

set per_unit [expr { 1e-9 / [sta::time_ui_sta 1.0] }]
set matched 0
set design_nets 0
set seen [dict create]
foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  if { [llength $pins] == 0 } {
    continue
  }
  incr design_nets
  set name [string map {\\ {}} [get_full_name $net]]
  if { ![dict exists $activity $name] } {
    continue
  }
  incr matched
  dict set seen $name 1
  lassign [dict get $activity $name] density duty
  set_power_activity -pins $pins -density [expr { $density / $per_unit }] -duty $duty
}
puts "POWER nets $matched $design_nets [dict size $activity] [dict size $seen]"

# ---------------------------------------------------------------- power
set scene [sta::cmd_scene]
set sums [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set kind [expr { [string match *_ASAP7_75t_* $master] ? "cells" : "macros" }]
  set key "[level_of $name] $kind"
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if { ![dict exists $sums $key] } {
    dict set sums $key [list 0 0 0 0 0]
  }
  lassign [dict get $sums $key] count sum_internal sum_switching sum_leakage sum_total
  dict set sums $key [list [incr count] [expr { $sum_internal + $internal }] \
    [expr { $sum_switching + $switching }] [expr { $sum_leakage + $leakage }] \
    [expr { $sum_total + $total }]]
}
dict for { key values } $sums {
  puts "POWER group $key $values"
}
report_power > $::power(report)
puts "POWER end"
