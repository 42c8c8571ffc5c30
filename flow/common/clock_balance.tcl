# ============================================================================
# clock_balance.tcl : register groups balanced behind their clock gates
# ============================================================================

# The tree builder balances the clock gates' inputs, not the registers
# behind them. At the top, each gate's own subtree was tight, but the gates'
# outputs spread over 150 ps at the slow corner, and the ungated registers
# over 90 ps behind a deep delay chain; inside the lane the registers spread
# over 118 ps. Registers are grouped by the nearest clock gate above them
# whose registers all belong to it, or else by their leaf net, and each
# early group gets delay stages in front of that gate or leaf driver, so
# that it reaches the 90th percentile of all registers' arrivals.
source $::env(FLOW_COMMON)/place.tcl
source $::env(FLOW_COMMON)/scan.tcl

# ---------------------------------------------------------------- helpers
proc branch_buffer { name master x y input output } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_fixed_near $inst $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc branch_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# With both corners loaded, the late arrival is the slow corner's and the
# early one the fast corner's.
proc mean_arrival { pins property } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin $property] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Registers of the clk_core tree: scan flops whose clock comes from clk_core.
proc core_register_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] \
      && [scan_clock_root [$inst findITerm CLK]] eq "clk_core" } {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  return $pins
}

proc clock_input { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc insert_leaf_delay { driver count } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [clock_input $driver]
  set input [$pin getNet]
  $pin disconnect
  lassign [$driver getLocation] x y
  for { set stage 0 } { $stage < $count } { incr stage } {
    set net [branch_net "clock_leaf_delay_$::leaf_delay_count"]
    branch_buffer "clock_leaf_delay_${::leaf_delay_count}_buf" $::leaf_delay_master \
      [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $input $net
    set input $net
    incr ::leaf_delay_count
  }
  $pin connect $input
}

# The nearest clock gate above a clock pin, or "" at the root.
proc clock_gate_above { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return ""
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[clock_input $inst] getNet]
  }
  return ""
}

# A gate that clocks another gate cannot take delay for its own registers
# alone, so those registers are grouped by their leaf driver instead.
proc clock_group { iterm parents } {
  set gate [clock_gate_above $iterm]
  if { $gate ne "" && ![dict exists $parents [$gate getName]] } {
    return $gate
  }
  return [[scan_driver [$iterm getNet]] getInst]
}

# Clock arrivals are read on global-route parasitics where the level asks
# for it (CTS_ROUTED_BALANCE), since the placement estimate does not see
# the detours around the lanes, which added up to 100 ps to a gated subtree
# of the top. New nets are routed incrementally.
# Takes out up to count of the delay stages that insert_leaf_delay put in
# front of a driver, last first, and returns how many it took out.
proc remove_leaf_delay { driver count } {
  set pin [clock_input $driver]
  set removed 0
  while { $removed < $count } {
    set stage [scan_driver [$pin getNet]]
    if { $stage eq "NULL" || ![string match clock_leaf_delay_* [[$stage getInst] getName]] } {
      break
    }
    set inst [$stage getInst]
    set net [$pin getNet]
    set input [[$inst findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $pin connect $input
    incr removed
  }
  return $removed
}

# A late driver without stages of its own to take out is hung higher up its
# branch, on the buffer input whose arrival is nearest to its own less the
# lateness, never above a clock gate. The tree builder's own delay chains
# made the ungated registers of the top about 100 ps late.
proc rehang_leaf { driver lateness } {
  set pin [clock_input $driver]
  set name "[$driver getName]/[[$pin getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  set net [$pin getNet]
  set best ""
  for { set depth 0 } { $depth < 30 } { incr depth } {
    set source [scan_driver $net]
    if { $source eq "NULL" } {
      break
    }
    set inst [$source getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      break
    }
    set input [$inst findITerm A]
    set upper [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
    if { $arrival - $upper > $lateness } {
      break
    }
    set best [$input getNet]
    set net $best
  }
  if { $best eq "" } {
    return 0
  }
  $pin disconnect
  $pin connect $best
  return 1
}

proc clock_parasitics { } {
  if { [info exists ::clock_routing] && $::clock_routing } {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  report_worst_slack -max
}

proc balance_gates { register_pins step tolerance } {
  clock_parasitics
  set parents [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set parent [clock_gate_above [$inst findITerm CLK]]
      if { $parent ne "" } {
        dict set parents [$parent getName] 1
      }
    }
  }
  set arrivals {}
  set groups [dict create]
  foreach pin $register_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
    dict lappend groups [clock_group [sta::sta_to_db_pin $pin] $parents] $pin
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr { int(0.9 * [llength $arrivals]) }]]
  set stages 0
  set removed 0
  set rehung 0
  set gates 0
  dict for {driver pins} $groups {
    set mean [mean_arrival $pins arrival_max_rise]
    set count [expr { int(round(abs($target - $mean) / $step)) }]
    if { abs($target - $mean) < $tolerance || $count < 1 } {
      continue
    }
    if { $mean < $target } {
      insert_leaf_delay $driver $count
      incr stages $count
      incr gates
    } elseif { !$::balance_late } {
      continue
    } elseif { [remove_leaf_delay $driver $count] > 0 } {
      incr removed
    } else {
      incr rehung [rehang_leaf $driver [expr { $mean - $target }]]
    }
  }
  utl::info FLW 976 [format "Gate balance: %d stages added in front of %d gates or leaves, stages taken out in front of %d, %d hung higher, towards %.1f ps at the slow corner (%.1f to %.1f ps before)." \
    $stages $gates $removed $rehung $target [lindex $arrivals 0] [lindex $arrivals end]]
}
