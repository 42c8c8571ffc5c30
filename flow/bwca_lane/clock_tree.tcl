# ============================================================================
# clock_tree.tcl : shallow upper levels of the lane's clock tree
# ============================================================================

# The tree builder put two buffers between the clock pin and the root gate,
# and a three-level tree with delay buffers between the root gate and the
# lane's clock gates, so that the registers sat 11 or 12 stages behind the
# pin. Above the clock gates the tree is built again here: the root gate
# sits on the pin's net, one spine buffer drives every gate and the leaf
# buffers of the ungated registers, and the gates' own subtrees stay as the
# tree builder made them. The registers' balance follows in cts_post.tcl.
source $::env(FLOW_COMMON)/clock_balance.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spine_master [$db findMaster BUFx24_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx24_ASAP7_75t_L]
set leaf_size 24

# ---------------------------------------------------------------- helpers
# Buffers below a net down to the first cell that is not a buffer, and the
# pins where they end. A buffer with no output net is a dummy load.
proc tree_below { net } {
  set buffers {}
  set sinks {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if { ![regexp {^(BUF|INV)} $master] } {
        lappend sinks $iterm
        continue
      }
      lappend buffers $inst
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      if { [string match INV* $master] } {
        utl::error FLW 922 "Inverter [$inst getName] inside the lane's clock tree."
      }
      lappend queue [$output getNet]
    }
  }
  return [list $buffers $sinks]
}

proc tree_remove { buffers } {
  set nets {}
  foreach inst $buffers {
    set output [$inst getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend nets [$output getNet]
    }
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# ---------------------------------------------------------------- root gate
set port_net [[$block findBTerm clk_core] getNet]
set root_gate "NULL"
foreach iterm [lindex [tree_below $port_net] 1] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    set root_gate [$iterm getInst]
  }
}
if { $root_gate eq "NULL" } {
  utl::error FLW 923 "No root gate below clk_core."
}
set gate_clock [$root_gate findITerm CLK]
set chain {}
set net [$gate_clock getNet]
while { $net ne $port_net } {
  set driver [[scan_driver $net] getInst]
  if { [llength [scan_loads $net]] != 1 || ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 924 "The root gate's clock passes [$driver getName], which also drives other pins."
  }
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
$gate_clock disconnect
tree_remove $chain
$gate_clock connect $port_net

# The root gate drives the spine and the memories' buffer, both tens of
# microns away, so it takes a stronger gate of the same kind.
if { [info exists ::env(CTS_ROOT_GATE)] } {
  lassign [pin_center $gate_clock] x y
  $root_gate swapMaster [$db findMaster $::env(CTS_ROOT_GATE)]
  $root_gate setPlacementStatus PLACED
  place_fixed_near $root_gate $x $y
}
utl::info FLW 925 "Root gate [$root_gate getName] on clk_core, [llength $chain] buffers taken out in front of it."

# ---------------------------------------------------------------- gates and ungated registers
set lane_net [[$root_gate getFirstOutput] getNet]
lassign [tree_below $lane_net] buffers sinks
set gates {}
set registers {}
foreach iterm $sinks {
  $iterm disconnect
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
tree_remove $buffers

set spine_net [branch_net clock_spine]
set spine_loads $gates

# Leaf buffers of the ungated registers, in groups along the channel.
set keyed {}
foreach iterm $registers {
  lappend keyed [list [lindex [pin_center $iterm] 1] $iterm]
}
set keyed [lsort -real -index 0 $keyed]
set groups [expr { ([llength $keyed] + $leaf_size - 1) / $leaf_size }]
for { set group 0 } { $group < $groups } { incr group } {
  set first [expr { $group * [llength $keyed] / $groups }]
  set last [expr { ($group + 1) * [llength $keyed] / $groups - 1 }]
  set net [branch_net "clock_spine_leaf_$group"]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry [lrange $keyed $first $last] {
    set iterm [lindex $entry 1]
    $iterm connect $net
    lassign [pin_center $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [expr { $last - $first + 1 }]
  set leaf [branch_buffer "clock_spine_leaf_${group}_buf" $leaf_master \
    [expr { $sum_x / $count }] [expr { $sum_y / $count }] $spine_net $net]
  lappend spine_loads [$leaf findITerm A]
}

# The spine buffer stands at the middle of its loads.
set sum_x 0.0
set sum_y 0.0
foreach iterm $spine_loads {
  lassign [pin_center $iterm] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
foreach iterm $gates {
  $iterm connect $spine_net
}
set count [llength $spine_loads]
branch_buffer clock_spine_buf $spine_master [expr { $sum_x / $count }] [expr { $sum_y / $count }] \
  $lane_net $spine_net

# The memories' clock buffers hang on a buffer of their own at the middle
# of their clock pins (cts_post.tcl), which keeps their wires off the spine.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach entry $::memory_clocks {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    if { [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      lassign [pin_center $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
}
set ::memory_net [branch_net clock_memory]
branch_buffer clock_memory_buf $spine_master [expr { $sum_x / $count }] [expr { $sum_y / $count }] \
  $lane_net $::memory_net
utl::info FLW 926 "Clock spine: [llength $buffers] buffers replaced by one spine buffer, [llength $gates] gates and [llength $registers] ungated registers in $groups leaf groups."
