# ============================================================================
# clock.tcl : root clock gate of the gain unit
# ============================================================================

# The gain unit's own root gate, and the register of its enable, sit at the
# centre of the flops that the gate clocks, as the first global placement
# left them. The gated tree then grows from inside the unit.
source $::env(FLOW_COMMON)/place.tcl

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif { [string match SDFH* $master] } {
      lappend sinks $inst
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]

foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] || ![string match *_cg.u_icg [$gate getName]] } {
    continue
  }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set x [expr { $x / [llength $sinks] / $dbu }]
  set y [expr { $y / [llength $sinks] / $dbu }]
  place_fixed_near $gate $x $y

  set enable_flop [[place_driver [[$gate findITerm ENA] getNet]] getInst]
  while { ![string match SDFH* [[$enable_flop getMaster] getName]] } {
    set enable_flop [[place_driver [[$enable_flop findITerm A] getNet]] getInst]
  }
  place_fixed_near $enable_flop $x $y
  utl::info FLW 933 [format "Root gate %s placed at (%.1f, %.1f) among its %d flops." \
    [$gate getName] $x $y [llength $sinks]]
}
