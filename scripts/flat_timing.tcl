# ============================================================================
# flat_timing.tcl : one corner and mode of the flat timing check
# ============================================================================

proc flat_ns { value } {
  if { $value eq "" || [string is double -strict $value] == 0 } {
    return none
  }
  return [format %.4f [expr { [sta::time_ui_sta $value] * 1e9 }]]
}

# The mean of the early and late rising edge of a clock, or "" where none
# arrives. A pin on an undriven net reads 0 without any clock.
proc rise_arrival { pin } {
  if { [llength [get_property $pin clocks]] == 0 } {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($early) > 1e6 || abs($late) > 1e6 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc widen { first_name last_name key value } {
  upvar $first_name first $last_name last
  if { ![dict exists $first $key] || $value < [dict get $first $key] } {
    dict set first $key $value
  }
  if { ![dict exists $last $key] || $value > [dict get $last $key] } {
    dict set last $key $value
  }
}

# Ideal clocks have no arrival worth reporting.
proc arrival_ns { table key } {
  if { $::flat(clocks) ne "propagated" || ![dict exists $table $key] } {
    return none
  }
  return [flat_ns [dict get $table $key]]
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
set reached [dict map { level count } $all_count { expr 0 }]
set arrival_sum [dict map { level count } $all_count { expr 0.0 }]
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
  dict incr reached $level
  dict set arrival_sum $level [expr { [dict get $arrival_sum $level] + $arrival }]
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

# ---------------------------------------------------------------- clock insertion
set mean [dict create]
dict for { level count } $reached {
  if { $count > 0 } {
    dict set mean $level [expr { [dict get $arrival_sum $level] / $count }]
  }
}
dict for { level count } $reached {
  puts "FLAT insertion $level $count [arrival_ns $mean $level] [arrival_ns $first $level] [arrival_ns $last $level]"
}

# The memories are the SRAM and register file macros. Their clock pins are
# clk, or rclk and wclk on the register files; wclk is no register clock to
# OpenSTA, so the pins are taken by name.
set memory_count [dict map { level count } $all_count { expr 0 }]
set memory_pins $memory_count
set memory_unreached $memory_count
set memory_first [dict create]
set memory_last [dict create]
foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  set level [level_of [get_full_name $inst]]
  dict incr memory_count $level
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if { ![regexp {^[rw]?clk$} [get_property $pin lib_pin_name]] } {
      continue
    }
    dict incr memory_pins $level
    set arrival [rise_arrival $pin]
    if { $arrival eq "" } {
      dict incr memory_unreached $level
      continue
    }
    widen memory_first memory_last $level $arrival
  }
}
dict for { level count } $memory_count {
  set pin_counts "[dict get $memory_pins $level] [dict get $memory_unreached $level]"
  puts "FLAT memories $level $count $pin_counts [arrival_ns $memory_first $level] [arrival_ns $memory_last $level]"
}

# A hierarchical pin has no arrival of its own, so each lane's clk_core is
# read at the earliest cell input on the lane's side of its net.
set lane_first [dict create]
set lane_last [dict create]
foreach lane $::levels(lanes) {
  set loads 0
  set net [get_nets -quiet $lane/clk_core]
  if { $net eq "" } {
    puts "FLAT lane_pin $lane 0 none"
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin is_hierarchical] || [get_property $pin direction] ne "input" } {
      continue
    }
    incr loads
    set arrival [rise_arrival $pin]
    if { $arrival ne "" } {
      widen lane_first lane_last $lane $arrival
    }
  }
  puts "FLAT lane_pin $lane $loads [arrival_ns $lane_first $lane]"
}
puts "FLAT end"
