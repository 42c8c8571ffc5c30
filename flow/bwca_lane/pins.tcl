# ============================================================================
# pins.tcl : lane pins on the south edge of the logic channel
# ============================================================================

# The pins stay between the capture columns, where the channel starts, since
# the macros block M1 to M4 along the rest of the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left 0
set right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set left [expr { max($left, [$box xMax]) }]
  } else {
    set right [expr { min($right, [$box xMin]) }]
  }
}

set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend pins [$bterm getName]
  }
}
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" \
  [expr { $left / double($dbu) }] [expr { $right / double($dbu) }]] -pin_names $pins
