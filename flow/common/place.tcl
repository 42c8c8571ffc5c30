# ============================================================================
# place.tcl : fixed placement of single cells by query
# ============================================================================

proc place_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 912 "Net [$net getName] has no driver."
}

proc place_fixed_boxes { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc place_is_free { boxes xmin ymin xmax ymax } {
  foreach box $boxes {
    lassign $box left bottom right top
    if { $left < $xmax && $xmin < $right && $bottom < $ymax && $ymin < $top } {
      return 0
    }
  }
  return 1
}

# Puts a cell on the free legal site nearest to (x, y) in microns, in the
# row's orientation, and fixes it there for the placers.
proc place_fixed_near { inst x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes [place_fixed_boxes $block]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr { abs([$box yMin] - $y) }] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
    for { set step 0 } { $step < 200 } { incr step } {
      foreach left [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        set right [expr { $left + $width }]
        if { $left < [$box xMin] || $right > [$box xMax] } {
          continue
        }
        if { ![place_is_free $boxes $left [$box yMin] $right [expr { [$box yMin] + $height }]] } {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  utl::error FLW 911 "No free site found for [$inst getName]."
}
