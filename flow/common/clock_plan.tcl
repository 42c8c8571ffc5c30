# ============================================================================
# clock_plan.tcl : stage changes that bring the core clock's registers of
# both levels into one window at the slow corner
# ============================================================================
#
# Runs in a session of its own, with the slow corner alone (CORNERS is set
# to its first entry), on a routed database ECO_DB and its extraction
# ECO_SPEF. Each register's arrival is the mean of its early and late
# arrival, as the flat timing check takes it. The lanes' registers are
# their clock pin's arrival plus the lane's register insertion from its
# slow view, less ECO_LANE_VIEW_BIAS (ps), by which the view's late
# arrivals exceed the flat check's means.
#
# The plan may add ECO_ROOT_MAX stages at most at the head of the top's
# register root chain (the buffers that the lane alignment put between the
# clock port and the register tree), add stages of the balance cell in
# front of a leaf buffer, or remove a leaf's own balance stages (a chain of
# single-fanout clock_leaf_delay buffers right above it). It picks the
# root count and the window of ECO_SKEW_WINDOW ps, which must hold the
# lanes' registers, that need the fewest stage changes (a root stage
# counting ECO_ROOT_COST), and writes ECO_CLOCK_PLAN:
#   root  <count> <first cell of the root chain>
#   add   <leaf buffer> <count>
#   remove <leaf buffer> <stage> ...
#   midway <leaf-split buffer>
# With ECO_PLAN_SPEF2 and ECO_PLAN_VIEWS2 set (see "second case" below),
# each leaf's stage count must also fit a second window of ECO_SKEW_WINDOW2
# ps on the kit-update ECO's parasitics and lane views.
# It fails if no plan fits.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) [lindex $::env(CORNERS) 0]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc plan_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set window [plan_env ECO_SKEW_WINDOW 66]
set root_max [plan_env ECO_ROOT_MAX 4]
set root_cost [plan_env ECO_ROOT_COST 3]
set lane_bias [plan_env ECO_LANE_VIEW_BIAS 13.5]

proc mean_arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    error "No clock arrival at [get_full_name $pin]."
  }
  return [expr { ($early + $late) / 2.0 }]
}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# ---------------------------------------------------------------- leaves
proc leaf_arrivals { } {
  set leaves [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if { [string match ICG* $master] || ![string match *_ASAP7_75t_* $master] } {
      continue
    }
    set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if { $driver eq "" } {
      error "The clock pin [get_full_name $pin] has no driver."
    }
    set leaf [[$driver getInst] getName]
    set arrival [mean_arrival $pin]
    if { ![dict exists $leaves $leaf] } {
      dict set leaves $leaf [list $arrival $arrival 0]
    }
    lassign [dict get $leaves $leaf] low high count
    dict set leaves $leaf [list [expr { min($low, $arrival) }] [expr { max($high, $arrival) }] [incr count]]
  }
  return $leaves
}
set leaves [leaf_arrivals]

# A leaf's own balance stages, nearest first, and the delay of one stage.
proc own_stages { leaf } {
  set stages {}
  set inst [$::block findInst $leaf]
  while 1 {
    set input [$inst findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
    set driver [driver_of $net]
    if { $driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0 } {
      break
    }
    set above [$driver getInst]
    if { ![string match clock_leaf_delay_* [$above getName]] } {
      break
    }
    lappend stages [$above getName]
    set inst $above
  }
  return $stages
}
set stage_sum 0.0
set stage_count 0
set stage_cell ""
dict for {leaf entry} $leaves {
  foreach stage [own_stages $leaf] {
    set inst [$block findInst $stage]
    set stage_cell [[$inst getMaster] getName]
    set stage_sum [expr { $stage_sum + [mean_arrival [get_pins $stage/Y]] - [mean_arrival [get_pins $stage/A]] }]
    incr stage_count
  }
}
if { $stage_count == 0 } {
  error "No balance stage found above any leaf."
}
set step [expr { $stage_sum / $stage_count }]

# ---------------------------------------------------------------- root
# The root chain starts at the cell whose input the clock port drives and
# whose name the lane alignment gave.
set root ""
set port_net [[$block findBTerm clk_core] getNet]
foreach iterm [$port_net getITerms] {
  if { [string match lane_clock_delay_registers_* [[$iterm getInst] getName]] } {
    set root [[$iterm getInst] getName]
  }
}
if { $root eq "" } {
  error "No register root chain at the clock port."
}
set root_sum 0.0
set root_count 0
foreach inst [$block getInsts] {
  if { [string match lane_clock_delay_registers_* [$inst getName]] } {
    set name [$inst getName]
    set root_sum [expr { $root_sum + [mean_arrival [get_pins $name/Y]] - [mean_arrival [get_pins $name/A]] }]
    incr root_count
  }
}
set root_step [expr { $root_sum / $root_count }]
set root_cell [[[$block findInst $root] getMaster] getName]

# ---------------------------------------------------------------- lanes
proc lane_range { views bias } {
  set insertion [open $views/bwca_lane_insertion_slow.txt]
  set view_low ""
  foreach line [split [read $insertion] "\n"] {
    if { [lindex $line 0] eq "registers" } {
      lassign $line - - view_low - view_high
    }
  }
  close $insertion
  if { $view_low eq "" } {
    error "No register insertion in the lane's slow view in $views."
  }
  set lane_low 1e9
  set lane_high -1e9
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]] } {
      set pin [mean_arrival [get_pins [$inst getName]/clk_core]]
      set lane_low [expr { min($lane_low, $pin + $view_low - $bias) }]
      set lane_high [expr { max($lane_high, $pin + $view_high - $bias) }]
    }
  }
  return [list $lane_low $lane_high]
}
lassign [lane_range $::env(LANE_VIEWS) $lane_bias] lane_low lane_high

# ---------------------------------------------------------------- second case
# The kit-update ECO keeps the top's clock tree, but its wires are slower
# with the raised extraction rules, and the ECO lane's registers sit later
# behind its clock pin (375.7 to 426.3 ps at SS against 366.5 to 402.8 ps).
# A plan made for the frozen design alone put the ECO's flat spread at
# about 83 ps. With ECO_PLAN_SPEF2 (the same database extracted with the
# raised rules) and ECO_PLAN_VIEWS2 (the ECO lane's views) set, each leaf's
# stage count must also bring the registers of this second case into a
# window of ECO_SKEW_WINDOW2 ps (ECO_SKEW_WINDOW by default).
set second [expr { [plan_env ECO_PLAN_SPEF2 ""] ne "" }]
if { $second } {
  set window2 [plan_env ECO_SKEW_WINDOW2 $window]
  read_spef $::env(ECO_PLAN_SPEF2)
  set leaves2 [leaf_arrivals]
  lassign [lane_range $::env(ECO_PLAN_VIEWS2) $lane_bias] lane_low2 lane_high2
  set all_low2 1e9
  set all_high2 -1e9
  dict for {leaf entry} $leaves2 {
    set all_low2 [expr { min($all_low2, [lindex $entry 0]) }]
    set all_high2 [expr { max($all_high2, [lindex $entry 1]) }]
  }
  puts [format "Clock plan, second case: registers %.1f to %.1f ps, lanes' registers %.1f to %.1f ps at the slow corner, window %s ps" \
    $all_low2 $all_high2 $lane_low2 $lane_high2 $window2]
  # The stage delays and the tree below are read on the first case's
  # parasitics again.
  read_spef $::env(ECO_SPEF)
}

# ---------------------------------------------------------------- tree
# Each leaf's ancestors up to the register root chain. A node may take
# added stages in front of its clock input only if everything it drives
# lies on the way to registers: a node above a memory's clock buffer, a
# lane or a port is left alone, so that the memories keep their place
# against the registers.
proc clock_input { inst } {
  return [$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]]
}
set parent [dict create]
set children [dict create]
foreach leaf [dict keys $leaves] {
  set inst [$block findInst $leaf]
  while 1 {
    set input [clock_input $inst]
    if { $input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] > 0 } {
      break
    }
    set driver [driver_of [$input getNet]]
    if { $driver eq "" } {
      break
    }
    set above [[$driver getInst] getName]
    if { [string match lane_clock_delay_registers_* $above] } {
      break
    }
    if { [dict exists $parent [$inst getName]] } {
      break
    }
    dict set parent [$inst getName] $above
    dict lappend children $above [$inst getName]
    set inst [$driver getInst]
  }
}
set tops {}
dict for {node kids} $children {
  if { ![dict exists $parent $node] } {
    lappend tops $node
  }
}
foreach leaf [dict keys $leaves] {
  if { ![dict exists $parent $leaf] } {
    lappend tops $leaf
  }
}
set tops [lsort -unique $tops]
# A node is eligible when each sink of its output is a node of the tree
# or a register's clock pin (or a dummy load of the tree builder).
set eligible [dict create]
foreach node [concat [dict keys $children] [dict keys $leaves]] {
  set inst [$block findInst $node]
  set ok 1
  set net [[$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    set ok 0
  } else {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      set name [$sink getName]
      if { [dict exists $parent $name] || [[$sink getMaster] isSequential] } {
        continue
      }
      set dummy 1
      foreach other [$sink getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
          set dummy 0
        }
      }
      if { !$dummy } {
        set ok 0
      }
    }
  }
  dict set eligible $node $ok
}

# ---------------------------------------------------------------- plan
# For a root count and a window, each leaf needs between lo and hi stages
# (negative: removed). Added stages go top-down: a node takes as many as
# all its leaves tolerate, up to what its most demanding leaf needs, and
# passes the rest down.
set removable [dict create]
set all_low 1e9
set all_high -1e9
dict for {leaf entry} $leaves {
  dict set removable $leaf [own_stages $leaf]
  set all_low [expr { min($all_low, [lindex $entry 0]) }]
  set all_high [expr { max($all_high, [lindex $entry 1]) }]
}
puts [format "Clock plan: %d leaves, %d tree nodes, registers %.1f to %.1f ps, lanes' registers %.1f to %.1f ps at the slow corner" \
  [dict size $leaves] [dict size $children] $all_low $all_high $lane_low $lane_high]
puts [format "Clock plan: root stage %.1f ps (%s), leaf stage %.1f ps (%s), window %s ps" \
  $root_step $root_cell $step $stage_cell $window]

proc subtree_needs { node } {
  # {lo hi} over the leaves below node, as the needs stand
  global children needs
  set lo -1000
  set hi 1000
  set nodes [list $node]
  while { [llength $nodes] } {
    set next {}
    foreach n $nodes {
      if { [dict exists $needs $n] } {
        lassign [dict get $needs $n] a b
        set lo [expr { max($lo, $a) }]
        set hi [expr { min($hi, $b) }]
      }
      if { [dict exists $children $n] } {
        lappend next {*}[dict get $children $n]
      }
    }
    set nodes $next
  }
  return [list $lo $hi]
}
proc place_stages { node carried } {
  # Adds at node what all its leaves tolerate and the most demanding needs.
  global children needs eligible adds fits
  lassign [subtree_needs $node] lo hi
  set lo [expr { $lo - $carried }]
  set hi [expr { $hi - $carried }]
  set here 0
  if { $lo > 0 && [dict get $eligible $node] } {
    set here [expr { min($lo, $hi) }]
    if { $here > 0 } {
      dict set adds $node $here
    } else {
      set here 0
    }
  }
  if { [dict exists $needs $node] } {
    lassign [dict get $needs $node] a b
    set total [expr { $carried + $here }]
    if { $total < $a || $total > $b } {
      if { $total > $b || ![dict get $eligible $node] } {
        set fits 0
      } else {
        dict incr adds $node [expr { $a - $total }]
      }
    }
  }
  if { [dict exists $children $node] } {
    foreach child [dict get $children $node] {
      place_stages $child [expr { $carried + $here }]
    }
  }
}

# ---------------------------------------------------------------- midway
# A leaf split (hold_eco.tcl, ECO_CLOCK_SLEW) puts a buffer of the net's
# own driver cell at the centre of a group of registers. Such a split leaf
# has no balance stage of its own, so when its registers lie later than
# any window that holds the lanes' registers (later than the lanes'
# earliest plus the window), no stage change can bring them in. On the
# first top ECO one register (u_seq.obs_first[1]) sat alone behind such a
# buffer, about 100 um from its leaf driver, and the ECO's reroute had
# lengthened the wire to the buffer from 128.3 to 176.2 um: 838.0 ps at SS
# against the other registers' 811 ps at most. Taking the buffer out put
# the register at the end of that wire, at 96.8 ps of clock slew at TT
# (limit 60 ps). Such a split buffer is planned "midway": hold_eco.tcl
# moves it to the middle of the path from its input net's driver to its
# registers, so that each half of the wire is driven by a buffer. Its
# registers are taken at the arrival of the buffer's input pin as it
# stands (the wire's far end), which the two half wires and the buffer's
# own delay are taken to match; the flat timing check judges the result.
# In the second case they keep the first case's difference between that
# pin and their own arrival.
set midways {}
dict for {leaf entry} $leaves {
  lassign $entry a b n
  if { ![regexp {_split[0-9]+_buf} $leaf] || [llength [dict get $removable $leaf]] > 0 \
    || $b <= $lane_low + $window } {
    continue
  }
  set input [mean_arrival [get_pins $leaf/A]]
  lappend midways $leaf
  dict set leaves $leaf [list $input $input $n]
  if { $second } {
    lassign [dict get $leaves2 $leaf] a2 b2
    dict set leaves2 $leaf [list [expr { $a2 - ($a - $input) }] [expr { $b2 - ($b - $input) }] $n]
  }
  dict set eligible $leaf 0
  puts [format "Clock plan: midway %s (%d registers, %.1f to %.1f ps; its input pin %.1f ps)" $leaf $n $a $b $input]
}

# Without a second case, its window is one that every leaf fits.
if { !$second } {
  set leaves2 $leaves
  set lane_low2 -1e9
  set lane_high2 1e9
  set window2 1e12
}
set best ""
for { set k 0 } { $k <= $root_max } { incr k } {
  set shift [expr { $k * $root_step }]
  for { set low [expr { $lane_high - $window }] } { $low <= $lane_low } { set low [expr { $low + 0.5 }] } {
  set first2 [expr { $second ? $lane_high2 - $window2 : 0 }]
  set last2 [expr { $second ? $lane_low2 : 0 }]
  for { set low2 $first2 } { $low2 <= $last2 } { set low2 [expr { $low2 + 0.5 }] } {
    set high [expr { $low + $window }]
    set high2 [expr { $low2 + $window2 }]
    set needs [dict create]
    set removes [dict create]
    set fits 1
    dict for {leaf entry} $leaves {
      lassign $entry a b
      set lo [expr { int(ceil(($low - $a - $shift) / $step)) }]
      set hi [expr { int(floor(($high - $b - $shift) / $step)) }]
      if { $second } {
        lassign [dict get $leaves2 $leaf] a2 b2
        set lo [expr { max($lo, int(ceil(($low2 - $a2 - $shift) / $step))) }]
        set hi [expr { min($hi, int(floor(($high2 - $b2 - $shift) / $step))) }]
      }
      if { $lo > $hi } {
        set fits 0
        break
      }
      if { $hi < 0 } {
        if { -$hi > [llength [dict get $removable $leaf]] } {
          set fits 0
          break
        }
        dict set removes $leaf [expr { -$hi }]
        set lo [expr { $lo - $hi }]
        set hi 0
      }
      dict set needs $leaf [list $lo $hi]
    }
    if { !$fits } {
      continue
    }
    set adds [dict create]
    foreach node $tops {
      place_stages $node 0
    }
    if { !$fits } {
      continue
    }
    set cost [expr { $k * $root_cost }]
    dict for {node count} $adds {
      incr cost $count
    }
    dict for {leaf count} $removes {
      incr cost $count
    }
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $k $low $high $adds $removes $low2 $high2]
    }
  }
  }
}
if { $best eq "" } {
  error "No clock plan fits a window of $window ps."
}
lassign $best cost k low high adds removes low2 high2
if { $second } {
  puts [format "Clock plan, second case: window %.1f to %.1f ps" $low2 $high2]
}
set out [open $::env(ECO_CLOCK_PLAN) w]
puts $out "# Clock plan: window [format %.1f $low] to [format %.1f $high] ps at the slow corner,\
  root stage [format %.1f $root_step] ps, leaf stage [format %.1f $step] ps"
puts $out "root $k $root $root_cell"
set added 0
set removed 0
dict for {node count} $adds {
  set inst [$block findInst $node]
  puts $out "add $node $count $stage_cell [[[clock_input $inst] getMTerm] getName]"
  incr added $count
  set below 0
  set nodes [list $node]
  while { [llength $nodes] } {
    set next {}
    foreach n $nodes {
      if { [dict exists $leaves $n] } {
        incr below [lindex [dict get $leaves $n] 2]
      }
      if { [dict exists $children $n] } {
        lappend next {*}[dict get $children $n]
      }
    }
    set nodes $next
  }
  puts "Clock plan: +$count in front of $node ([[$inst getMaster] getName]), $below registers below"
}
dict for {leaf count} $removes {
  lassign [dict get $leaves $leaf] a b n
  puts $out "remove $leaf [lrange [dict get $removable $leaf] 0 [expr { $count - 1 }]]"
  incr removed $count
  puts [format "Clock plan: -%d above %s (%d registers, %.1f to %.1f ps)" $count $leaf $n $a $b]
}
# Moves come last: hold_eco.tcl makes them by database edits, after which
# the timer's parasitics no longer allow insert_buffer.
foreach leaf $midways {
  puts $out "midway $leaf"
}
close $out
utl::info FLW 980 "Clock plan: $k root stages, $added stages added at [dict size $adds] nodes, $removed removed, [llength $midways] split buffers moved midway, window [format %.1f $low] to [format %.1f $high] ps ($::env(ECO_CLOCK_PLAN))."
