# ============================================================================
# pin_fields.tcl : cell-free rows under the lanes' pin fields
# ============================================================================

# Each lane brings its 487 signal pins out on every second M3 and M5 track
# of 24 um of its south edge. With the lane-facing registers and their hold
# buffers placed right below (1,550 cells in the first 4 um under lane 0),
# the router could not escape the pins again once a repair round touched
# their nets, and every marker it left lay there. The rows within 8 um of
# the edge, over the pins' span and 20 um beyond, therefore take no cells.
#
# The blockage is cut around the tap cells already in those rows, since
# the legalizer's check counts a fixed cell under a blockage as out of its
# row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set field_depth $::env(LANE_PIN_FIELD)
set field_margin 20.0

set fixed {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    lappend fixed [$inst getBBox]
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "bwca_lane" } {
    continue
  }
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] - [$box yMin] < $dbu } {
      lappend edges [$pin xMin] [$pin xMax]
    }
  }
  if { [llength $edges] == 0 } {
    utl::error FLW 946 "[$inst getName] has no pins on its south edge."
  }
  set x0 [expr { max([$core xMin], [tcl::mathfunc::min {*}$edges] - round($field_margin * $dbu)) }]
  set x1 [expr { min([$core xMax], [tcl::mathfunc::max {*}$edges] + round($field_margin * $dbu)) }]
  set y0 [expr { [$box yMin] - round($field_depth * $dbu) }]
  set y1 [$box yMin]

  set pieces 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if { [$rbox yMax] <= $y0 || [$rbox yMin] >= $y1 || [$rbox xMax] <= $x0 || [$rbox xMin] >= $x1 } {
      continue
    }
    set left [expr { max($x0, [$rbox xMin]) }]
    set right [expr { min($x1, [$rbox xMax]) }]
    set taken {}
    foreach cell $fixed {
      if { [$cell yMin] < [$rbox yMax] && [$cell yMax] > [$rbox yMin] && [$cell xMax] > $left && [$cell xMin] < $right } {
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
    }
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span from to
      if { $from > $left } {
        odb::dbBlockage_create $block $left [$rbox yMin] $from [$rbox yMax]
        incr pieces
      }
      set left [expr { max($left, $to) }]
    }
    if { $right > $left } {
      odb::dbBlockage_create $block $left [$rbox yMin] $right [$rbox yMax]
      incr pieces
    }
  }
  utl::info FLW 947 [format "Pin field of %s: no cells in (%.2f, %.2f) to (%.2f, %.2f), %d pieces." \
    [$inst getName] [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] $pieces]
}
