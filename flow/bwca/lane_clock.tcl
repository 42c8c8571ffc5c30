# ============================================================================
# lane_clock.tcl : placed clock branch to the four lanes
# ============================================================================

# The lanes' clock pins came off the tree builder's nets in cts_pre.tcl.
# Balanced by the tree builder against the lanes' insertion delay, the top's
# registers sat behind a chain of 17 BUFx24 and the routed tree spread by
# 170 ps. Here the lanes get a branch of their own from the clock root: a
# trunk of repeaters along the core's south side to the lane row, then two
# levels of a symmetric tree, so that every lane pin sees the same stages
# and wire. Its depth is then chosen so that the lanes' flops (pin arrival
# plus the lane's own register insertion from its routed views) line up
# with the top's registers, which clock_balance.tcl has balanced. Whichever
# side is early gets delay stages at its root.
source $::env(FLOW_COMMON)/clock_balance.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set branch_master [$db findMaster BUFx24_ASAP7_75t_L]
set delay_master [$db findMaster BUFx12f_ASAP7_75t_L]
set repeater_pitch 70.0

# ---------------------------------------------------------------- lane insertion
proc lane_register_insertion { file } {
  set stream [open $file]
  set mean ""
  foreach line [split [read $stream] "\n"] {
    if { [lindex $line 0] eq "registers" } {
      set mean [lindex $line 3]
    }
  }
  close $stream
  if { $mean eq "" } {
    utl::error FLW 971 "No register insertion in $file."
  }
  return $mean
}
set lane_insertion [list [lane_register_insertion $::env(LANE_INSERTION_SLOW)] \
  [lane_register_insertion $::env(LANE_INSERTION_FAST)]]

# ---------------------------------------------------------------- helpers
# ---------------------------------------------------------------- lane pins
set lane_pins {}
foreach entry $::hard_block_clocks {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk_core]
  lappend lane_pins [list {*}[pin_center $iterm] $iterm]
}
set lane_pins [lsort -real -index 0 $lane_pins]
if { [llength $lane_pins] != 4 } {
  utl::error FLW 972 "Expected four lane clock pins, found [llength $lane_pins]."
}
set root_net [[$block findBTerm clk_core] getNet]

# ---------------------------------------------------------------- trunk
# The trunk starts at the first cell on the clock port's net and runs down
# the west side, then east along the south side under the lane row.
set root_load ""
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    set root_load [$iterm getInst]
  }
}
lassign [$root_load getLocation] root_x root_y
set root_x [expr { $root_x / double($dbu) }]
set root_y [expr { $root_y / double($dbu) }]
set pin_y [lindex $lane_pins 0 1]
set branch_y [expr { $pin_y - $::env(LANE_PIN_FIELD) - 3.0 }]
set center_x [expr { ([lindex $lane_pins 0 0] + [lindex $lane_pins 3 0]) / 2.0 }]

set points {}
set length [expr { abs($root_y - $branch_y) + abs($center_x - $root_x) }]
set stages [expr { int(ceil($length / $repeater_pitch)) }]
for { set stage 1 } { $stage < $stages } { incr stage } {
  set distance [expr { $stage * $length / $stages }]
  if { $distance <= abs($root_y - $branch_y) } {
    lappend points [list $root_x [expr { $root_y - $distance }]]
  } else {
    lappend points [list [expr { $root_x + $distance - abs($root_y - $branch_y) }] $branch_y]
  }
}

set input $root_net
set index 0
foreach point $points {
  set net [branch_net "lane_clock_trunk_$index"]
  branch_buffer "lane_clock_trunk_${index}_buf" $branch_master {*}$point $input $net
  set input $net
  incr index
}
set trunk_end $input

# ---------------------------------------------------------------- symmetric tree
# One buffer under the middle of the lane row feeds two, each under the
# middle of a pair of lanes, and each of those feeds its two lane pins.
set center_net [branch_net lane_clock_center]
set center [branch_buffer lane_clock_center_buf $branch_master $center_x $branch_y $trunk_end $center_net]
foreach pair {{0 1} {2 3}} side {west east} {
  set left [lindex $lane_pins [lindex $pair 0]]
  set right [lindex $lane_pins [lindex $pair 1]]
  set x [expr { ([lindex $left 0] + [lindex $right 0]) / 2.0 }]
  set net [branch_net "lane_clock_$side"]
  branch_buffer "lane_clock_${side}_buf" $branch_master $x $branch_y $center_net $net
  [lindex $left 2] connect $net
  [lindex $right 2] connect $net
}
utl::info FLW 973 [format "Lane clock branch: %d trunk repeaters over %.0f um, then a two-level tree." \
  [llength $points] $length]

# ---------------------------------------------------------------- alignment
# The lanes' flops are clocked at the pin's arrival plus the lane's register
# insertion. The branch's long wires do not speed up at the fast corner as
# the cells do, so the offsets at the slow and fast corners differ: delay
# stages go at the root of whichever side is early on their mean, and the
# count is corrected from the measured step.
set register_pins [core_register_pins]
set lane_pin_list {}
foreach entry $lane_pins {
  lappend lane_pin_list [get_pins "[[[lindex $entry 2] getInst] getName]/clk_core"]
}

proc lane_offset { register_pins lane_pin_list lane_insertion } {
  clock_parasitics
  set result {}
  foreach property {arrival_max_rise arrival_min_rise} insertion $lane_insertion {
    set registers [mean_arrival $register_pins $property]
    set lanes [expr { [mean_arrival $lane_pin_list $property] + $insertion }]
    lappend result [expr { $lanes - $registers }] $registers $lanes
  }
  return $result
}

# Delay stages between the root net and the first cell of a side.
set ::lane_delay_cells {}
set ::lane_delay_master $delay_master
proc insert_delay { side count first_input } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$first_input getNet]
  $first_input disconnect
  lassign [[$first_input getInst] getLocation] x y
  for { set stage 0 } { $stage < $count } { incr stage } {
    set index [llength $::lane_delay_cells]
    set net [branch_net "lane_clock_delay_${side}_$index"]
    lappend ::lane_delay_cells [branch_buffer "lane_clock_delay_${side}_${index}_buf" \
      $::lane_delay_master [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $input $net]
    set input $net
  }
  $first_input connect $input
}

set register_root_input ""
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ne [$block findInst lane_clock_trunk_0_buf] } {
    set register_root_input $iterm
  }
}
set trunk_input [[$block findInst lane_clock_trunk_0_buf] findITerm A]

proc report_offset { label values } {
  lassign $values slow registers lanes fast fast_registers fast_lanes
  utl::info FLW 974 [format "%s: registers %.1f / %.1f ps, lane flops %.1f / %.1f ps (slow / fast), offset %.1f / %.1f ps." \
    $label $registers $fast_registers $lanes $fast_lanes $slow $fast]
  return [expr { ($slow + $fast) / 2.0 }]
}

set offset [report_offset "Before alignment" [lane_offset $register_pins $lane_pin_list $lane_insertion]]
set step 0.0
for { set round 0 } { $round < 3 && abs($offset) > 8.0 } { incr round } {
  if { $step == 0.0 } {
    set count [expr { int(round(abs($offset) / 18.0)) }]
  } else {
    set count [expr { int(round(abs($offset) / $step)) }]
  }
  if { $count == 0 } {
    break
  }
  if { $offset > 0 } {
    insert_delay registers $count $register_root_input
    set register_root_input [lindex [lsearch -all -inline -not [$root_net getITerms] $trunk_input] 0]
  } else {
    insert_delay lanes $count $trunk_input
    set trunk_input [lindex [lsearch -all -inline -not [$root_net getITerms] $register_root_input] 0]
  }
  set previous $offset
  set offset [report_offset "Round $round, $count delay stages" [lane_offset $register_pins $lane_pin_list $lane_insertion]]
  set step [expr { abs($previous - $offset) / $count }]
}

# ---------------------------------------------------------------- clock slew
# A clock driver whose sinks see more than 45 ps of slew at the slow corner
# takes the next larger buffer, since the tree's leaves must stay within
# the specification's clock slew limit once routed.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for { set round 0 } { $round < 3 } { incr round } {
  clock_parasitics
  set resized 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max_rise]
        if { $slew > $worst } {
          set worst $slew
        }
      }
    }
    if { $worst <= 45.0 } {
      continue
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if { $index < 0 || $index == [llength $sizes] - 1 } {
      continue
    }
    $inst swapMaster [$db findMaster [lindex $sizes [expr { $index + 1 }]]]
    incr resized
  }
  utl::info FLW 977 "Clock slew: $resized clock drivers resized."
  if { $resized == 0 } {
    break
  }
}
