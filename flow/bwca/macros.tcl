# ============================================================================
# macros.tcl : lane and memory placement of the top
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

proc instances_of { block master } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

proc size_of { block name } {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Places a macro with its lower left corner on the grid below (x, y). A
# step of 0.144 um puts vertical pins on both M3 and M5 tracks, one of
# 0.048 um puts horizontal pins on M4 tracks.
proc place_snapped { name x y orient } {
  global core_left core_bottom core_right core_top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set x [expr { 0.144 * floor($x / 0.144 + 1e-6) }]
  set y [expr { 0.048 * floor($y / 0.048 + 1e-6) }]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if { [$box xMin] < $core_left * $dbu || [$box yMin] < $core_bottom * $dbu
    || [$box xMax] > $core_right * $dbu || [$box yMax] > $core_top * $dbu } {
    utl::error FLW 944 "$name does not fit inside the core."
  }
  utl::info FLW 945 [format "%s placed at (%.3f, %.3f) %s." $name $x $y $orient]
}

# ---------------------------------------------------------------- lanes
# Four lanes side by side against the north and east core edges, lane 0 to
# the west. Their pins face the distribution channel along the south.
set lanes [instances_of $block bwca_lane]
if { [llength $lanes] != 4 } {
  utl::error FLW 941 "Expected four lanes, found [llength $lanes]."
}
lassign [size_of $block [lindex $lanes 0]] lane_width lane_height
set lanes_left [expr { 0.144 * floor(($core_right - [llength $lanes] * $lane_width) / 0.144) }]
set lane_bottom [expr { 0.048 * floor(($core_top - $lane_height) / 0.048) }]
foreach name $lanes {
  set x [expr { $lanes_left + [lsearch $lanes $name] * $lane_width }]
  place_snapped $name $x $lane_bottom R0
}

# ---------------------------------------------------------------- memories
# One column in the west strip, two fifths of the way from the west edge.
# Mirrored, the pins face east, where the gain unit and the tracker sit
# between the column and the lanes. Ingest and the record path keep the
# part west of the column, next to the stream pins.
set layer_mems [instances_of $block fakeram_256x128]
set weight_mems [instances_of $block fakeram_256x64]
if { [llength $layer_mems] != 2 || [llength $weight_mems] != 1 } {
  utl::error FLW 942 "Expected two layer-capture and one configured-weight macro."
}
set gap 2.16
set column_x [expr { $core_left + 0.4 * ($lanes_left - $core_left) }]
set y $core_top
foreach name [concat $layer_mems $weight_mems] {
  lassign [size_of $block $name] width height
  set y [expr { $y - $height }]
  place_snapped $name $column_x $y MY
  set y [expr { [[[$block findInst $name] getBBox] yMin] / double($dbu) - $gap }]
}
if { $y < $core_bottom } {
  utl::error FLW 943 "The memory column does not fit the core height."
}
