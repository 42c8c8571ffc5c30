# ============================================================================
# flat_timing.tcl : one corner and mode of the flat timing check
# ============================================================================

proc flat_ns { value } {
  if { $value eq "" || [string is double -strict $value] == 0 } {
    return none
  }
  return [format %.4f [expr { [sta::time_ui_sta $value] * 1e9 }]]
}

proc register_master { pin } {
  set master [get_property [$pin instance] ref_name]
  if { [string match ICG* $master] || ![string match *_ASAP7_75t_* $master] } {
    return ""
  }
  return $master
}

source [file join [file dirname [info script]] read_levels.tcl]

# ---------------------------------------------------------------- constraints
# The mode's SDC measures the mean arrival of the built tree only when
# clock_tree_built is set, so it is set before the SDC is read.
if { $::flat(clocks) eq "propagated" } {
  set ::clock_tree_built 1
}
source $::flat(sdc)
if { $::flat(clocks) eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- slack
foreach { side name } { max setup min hold } {
  set worst ""
  set endpoint none
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set endpoint [get_full_name [get_property $path_end endpoint]]
    }
  }
  puts "FLAT ${name}_ns [flat_ns $worst] $endpoint"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::flat(report).setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::flat(report).hold.rpt

# ---------------------------------------------------------------- core clock
# Registers are the kit's flops and latches, without clock gates and
# macros. Each register's arrival is the mean of its early and late arrival
# of the rising edge, so the derates cancel.
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if { [register_master $pin] ne "" } {
    lappend core_pins $pin
  }
}

set all_count [dict create top 0]
foreach lane $::levels(lanes) {
  dict set all_count $lane 0
}
foreach pin [all_registers -clock_pins] {
  if { [register_master $pin] ne "" } {
    dict incr all_count [level_of [get_full_name $pin]]
  }
}

set core_count [dict map { level count } $all_count { expr 0 }]
set first [dict create]
set last [dict create]
set early ""
set late ""
set unreached 0
foreach pin $core_pins {
  set name [get_full_name $pin]
  set level [level_of $name]
  dict incr core_count $level
  set early_rise [get_property $pin arrival_min_rise]
  set late_rise [get_property $pin arrival_max_rise]
  # A pin that no rising edge reaches has an infinite arrival.
  if { ![string is double -strict $early_rise] || ![string is double -strict $late_rise]
       || abs($early_rise) > 1e6 || abs($late_rise) > 1e6 } {
    incr unreached
    continue
  }
  set arrival [expr { ($early_rise + $late_rise) / 2.0 }]
  if { ![dict exists $first $level] || $arrival < [dict get $first $level] } {
    dict set first $level $arrival
  }
  if { ![dict exists $last $level] || $arrival > [dict get $last $level] } {
    dict set last $level $arrival
  }
  if { $early eq "" || $arrival < [lindex $early 0] } {
    set early [list $arrival $name]
  }
  if { $late eq "" || $arrival > [lindex $late 0] } {
    set late [list $arrival $name]
  }
}

# Ideal clocks have no arrival worth reporting.
dict for { level count } $all_count {
  set spread "none none"
  if { $::flat(clocks) eq "propagated" && [dict exists $first $level] } {
    set spread "[flat_ns [dict get $first $level]] [flat_ns [dict get $last $level]]"
  }
  puts "FLAT registers $level [dict get $core_count $level] $count $spread"
}
puts "FLAT unreached $unreached"
if { $early eq "" || $::flat(clocks) ne "propagated" } {
  puts "FLAT skew_ns none"
} else {
  puts "FLAT skew_ns [flat_ns [expr { [lindex $late 0] - [lindex $early 0] }]] [lindex $early 1] [lindex $late 1]"
}
puts "FLAT end"
