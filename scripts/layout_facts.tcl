# ============================================================================
# layout_facts.tcl : instances, clock arrivals and congestion for pictures
# ============================================================================

proc microns { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_microns { box } {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# ---------------------------------------------------------------- design
# Timing needs the ORFS environment of the level (CORNERS=slow), and is
# left out with PICTURE_TIMING = 0, for example for the lane.
set timing [expr { [info exists ::env(PICTURE_TIMING)] && $::env(PICTURE_TIMING) }]
if { $timing } {
  suppress_msg 1212
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set facts [open $::env(PICTURE_FACTS) w]
puts $facts "design [$block getName] $::env(PICTURE_DB)"
puts $facts "die [box_microns [$block getDieArea]]"
puts $facts "core [box_microns [$block getCoreArea]]"

# ---------------------------------------------------------------- instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { $type eq "BLOCK" } {
    set kind "macro $name [$inst getOrient]"
  } elseif { [string match FILLER* $name] || [string match DECAP* $name] || $type eq "CORE_SPACER" } {
    continue
  } else {
    set kind cell
  }
  puts $facts "$kind [box_microns [$inst getBBox]]"
}

# ---------------------------------------------------------------- congestion
# Global routing keeps its usage and capacity per gcell and layer in the
# database, so the routed level still carries the map of its global route.
set grid [$block getGCellGrid]
if { $grid ne "NULL" } {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  puts $facts "gcell_x [lmap x $xs { microns $x }] [microns [[$block getDieArea] xMax]]"
  puts $facts "gcell_y [lmap y $ys { microns $y }] [microns [[$block getDieArea] yMax]]"
  # Signal layers only, when the level's environment names them
  set tech [ord::get_db_tech]
  set lowest 1
  set highest 99
  if { [info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)] } {
    set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest
         && [$layer getRoutingLevel] <= $highest } {
      lappend layers $layer
    }
  }
  puts $facts "gcell_layers [lmap layer $layers { $layer getName }]"
  for { set i 0 } { $i < [llength $xs] } { incr i } {
    set row {}
    for { set j 0 } { $j < [llength $ys] } { incr j } {
      set usage 0
      set capacity 0
      foreach layer $layers {
        set usage [expr { $usage + [$grid getUsage $layer $i $j] }]
        set capacity [expr { $capacity + [$grid getCapacity $layer $i $j] }]
      }
      lappend row [format %g/%g $usage $capacity]
    }
    puts $facts "gcell $i $row"
  }
}

# ---------------------------------------------------------------- clock sinks
# Each sink's arrival is the late arrival of the rising edge at the slow
# corner. Lanes and memories are sinks at their clock pins.
if { $timing } {
  read_sdc $::env(PICTURE_SDC)
  if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  # Before the level is extracted, the wires are estimated from placement
  if { [info exists ::env(PICTURE_SPEF)] && [file exists $::env(PICTURE_SPEF)] } {
    read_spef $::env(PICTURE_SPEF)
    puts $facts "parasitics $::env(PICTURE_SPEF)"
  } else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    puts $facts "parasitics placement"
  }
  set_propagated_clock [all_clocks]

  set sinks {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set sinks $pin [get_name $clock]
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal] } {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set clocks [get_property $pin clocks]
        if { [llength $clocks] > 0 } {
          dict set sinks $pin [get_name [lindex $clocks 0]]
        }
      }
    }
  }

  set unreached 0
  dict for { pin clock } $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    # A pin that no rising edge reaches has an infinite arrival.
    if { $arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      incr unreached
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set kind [expr { [[[$iterm getInst] getMaster] getType] eq "BLOCK" ? "block" : "register" }]
    puts $facts "sink $clock [microns $x] [microns $y] [format %.1f [expr { [sta::time_ui_sta $arrival] * 1e12 }]] $kind $name"
  }
  puts $facts "unreached $unreached"
}

close $facts
