# ============================================================================
# idle_power.tcl : standard-cell power of one simulated activity
# ============================================================================

source [file join [file dirname [info script]] read_levels.tcl]

# ---------------------------------------------------------------- ports
# Only the drivers and loads of the mode's SDC are taken. No clock is
# defined while power is measured, because OpenSTA would then run every
# clock pin at the SDC's rate and hide the clock gating that the idle target
# rests on.
set sdc [open $::power(sdc)]
foreach line [split [read $sdc] \n] {
  if { [regexp {^\s*(set_driving_cell|set_load|set_input_transition)\s} $line] } {
    eval $line
  }
}
close $sdc

# ---------------------------------------------------------------- parasitics
# The dummy loads of clock tree synthesis drive no net and have no SPEF
# entry, so only drivers of a net with loads count as unannotated.
if { $::levels(top_spef) ne "" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set loaded 0
  set floating 0
  foreach line [split $unannotated \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet [list $name]]
    if { $pin eq "" } {
      incr loaded
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2 } {
      incr floating
    } else {
      incr loaded
    }
  }
  puts "POWER parasitics $loaded $floating"
}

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
set measured {}
foreach inst [sta::network_leaf_instances] {
  lappend measured [list $inst [sta::instance_power $inst $scene]]
}
report_power > $::power(report)

# ---------------------------------------------------------------- clock trees
# The clocks are defined only now that every instance has its power, so
# that the gated branches keep their simulated activity. Cells that pass a
# clock on, the gates included, form the tree of the first clock that
# reaches them.
set tree_of [dict create]
set sdc [open $::power(sdc)]
foreach line [split [read $sdc] \n] {
  if { ![regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> clock] } {
    continue
  }
  eval $line
  foreach entry $measured {
    set inst [lindex $entry 0]
    set name [get_full_name $inst]
    if { [dict exists $tree_of $name] } {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if { [sta::is_clock $pin] } {
        dict set tree_of $name $clock
        break
      }
    }
  }
}
close $sdc

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

proc kind_of { inst name } {
  if { ![string match *_ASAP7_75t_* [get_property $inst ref_name]] } {
    return macros
  }
  if { [dict exists $::tree_of $name] } {
    return clock
  }
  if { [dict exists $::registers $name] } {
    return sequential
  }
  return combinational
}

proc add_to { table key powers } {
  upvar $table sums
  if { ![dict exists $sums $key] } {
    dict set sums $key [list 0 0 0 0 0]
  }
  set values {}
  foreach sum [dict get $sums $key] add [list 1 {*}$powers] {
    lappend values [expr { $sum + $add }]
  }
  dict set sums $key $values
}

# ---------------------------------------------------------------- groups
set sums [dict create]
set trees [dict create]
foreach entry $measured {
  lassign $entry inst powers
  set name [get_full_name $inst]
  set level [level_of $name]
  set kind [kind_of $inst $name]
  add_to sums "$level $kind" $powers
  if { $kind eq "clock" } {
    add_to trees "$level [dict get $tree_of $name]" $powers
  }
}
dict for { key values } $sums {
  puts "POWER group $key $values"
}
dict for { key values } $trees {
  puts "POWER tree $key $values"
}
puts "POWER end"
