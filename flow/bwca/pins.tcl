# ============================================================================
# pins.tcl : top-level pins on the west edge
# ============================================================================

set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend pins [$bterm getName]
  }
}
set_io_pin_constraint -region left:* -pin_names $pins
