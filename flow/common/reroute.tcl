# ============================================================================
# reroute.tcl : legalization and rerouting after a routed repair
# ============================================================================

# ---------------------------------------------------------------- snapshot
proc eco_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return $nets
}

# ---------------------------------------------------------------- legalization
# Only new and resized cells move. Every other placed cell is LOCKED while
# the detailed placer runs and PLACED again after it. Each reach is tried
# in turn until one legalizes.
proc eco_legalize { start reaches } {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] } {
      incr changed
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 971 "Legalizing $changed new or resized instances."
  set failed 1
  foreach reach $reaches {
    if { ![catch { detailed_placement -max_displacement $reach } message] } {
      set failed 0
      break
    }
    utl::warn FLW 972 "Legalization within $reach um failed."
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $failed } {
    error $message
  }
  check_placement
  return $changed
}

# ---------------------------------------------------------------- touched nets
# A cell of the same width and pin shapes at the same place (a Vt swap)
# keeps its wires.
proc eco_pin_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc eco_same_pins { inst old_name } {
  set old [[ord::get_db] findMaster $old_name]
  set new [$inst getMaster]
  if { $old eq "NULL" || [$old getWidth] != [$new getWidth] } {
    return 0
  }
  foreach mterm [$new getMTerms] {
    set before [$old findMTerm [$mterm getName]]
    if { $before eq "NULL" || [eco_pin_shapes $mterm] ne [eco_pin_shapes $before] } {
      return 0
    }
  }
  return 1
}

# Signal and clock nets of every new, moved or reshaped cell, and every net
# whose pins changed. Untouched nets, clock nets among them, keep their wires.
proc eco_touched_nets { start start_pins } {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start $name] } {
      lassign [dict get $start $name] master x y orient
      set kept [expr { [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] }]
      if { $kept && ($master eq [[$inst getMaster] getName] || [eco_same_pins $inst $master]) } {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] \
      && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_net_pins $net]) } {
      dict set touched $name $net
    }
  }
  return $touched
}

proc eco_destroy_wires { nets } {
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ---------------------------------------------------------------- detailed route
# A new cell beside an old one can leave the old cell's pins without an
# access point that fits the old wires, and the router then stops with
# DRT-1231 on a net that the repair never touched. That instance's nets
# lose their wires too and the router starts again. The router names the
# pin in the stage's log only.
proc eco_inaccessible_instance { log_pattern } {
  set name ""
  foreach log [glob -nocomplain $log_pattern] {
    set stream [open $log]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
      set name $pin
    }
    close $stream
  }
  return [file dirname $name]
}

proc eco_detailed_route { route_args log_pattern } {
  set block [ord::get_db_block]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    set inst [$block findInst [eco_inaccessible_instance $log_pattern]]
    if { $attempt == 3 || ![string match *DRT-1231* $message] || $inst eq "NULL" } {
      error $message
    }
    utl::warn FLW 973 "No access point on a pin of [$inst getName]: its nets are routed again."
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
    eco_destroy_wires $nets
  }
  if { ![design_is_routed] } {
    error "The ECO leaves unrouted nets."
  }
}
