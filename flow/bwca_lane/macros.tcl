# ============================================================================
# macros.tcl : capture and weight macro placement of the lane
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# ---------------------------------------------------------------- capture macros
# Bank 0 is the west column and bank 1 the east one, half 0 below half 1.
# The west column is mirrored, so that the pins of all four face the logic
# channel between the columns.
set captures {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    lappend captures [$inst getName]
  }
}
set captures [lsort $captures]
if { [llength $captures] != 4 } {
  utl::error FLW 921 "Expected four capture macros, found [llength $captures]."
}

set master [[$block findInst [lindex $captures 0]] getMaster]
set macro_width [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]

# The upper macro of each column stands 0.144 um (three M4 tracks) above the
# lower one. Abutted, the lower macro's top read-data pin left its access
# wire within M4 spacing of the upper macro's obstruction, which the router
# could not clear.
set stack_gap 0.144
foreach name $captures column {west west east east} level {0 1 0 1} {
  set y [expr { $core_bottom + $level * ($macro_height + $stack_gap) }]
  if { $column eq "west" } {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr { $core_right - $macro_width }] $y] -orientation R0
  }
}

# ---------------------------------------------------------------- weight macro
# The register file sits in the middle of the channel, pins to the west.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_32x46" } {
    set master [$inst getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    set x [expr { ($core_left + $core_right - $width) / 2 }]
    set y [expr { ($core_bottom + $core_top - $height) / 2 }]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  }
}
