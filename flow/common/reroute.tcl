# ============================================================================
# reroute.tcl : legalization and rerouting after a routed repair
# ============================================================================

# ---------------------------------------------------------------- snapshot
proc eco_cells { {block {}} } {
  if { $block eq {} } {
    set block [ord::get_db_block]
  }
  set cells {}
  foreach inst [$block getInsts] {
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

proc eco_nets { {block {}} } {
  if { $block eq {} } {
    set block [ord::get_db_block]
  }
  set nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  return $nets
}

# ---------------------------------------------------------------- parasitics
# Placement estimates for every net, then the SPEF over them. A net whose
# pins changed since the snapshot keeps the SPEF's network of its old pins,
# in which a new load has no wire, so such nets take their estimate again.
proc eco_read_parasitics { spef {start_pins {}} } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if { $start_pins eq {} } {
    return 0
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [$net isSpecial] \
      || ([dict exists $start_pins $name] && [dict get $start_pins $name] eq [eco_net_pins $net]) } {
      continue
    }
    set timing_net [get_nets -quiet $name]
    if { [llength $timing_net] != 1 } {
      error "Net $name has no timing net to estimate."
    }
    est::estimate_parasitic_net $timing_net
    incr count
  }
  sta::delays_invalid
  utl::info FLW 984 "$count nets whose pins changed are timed on placement estimates, the others on [file tail $spef]."
  return $count
}

# ---------------------------------------------------------------- legalization
# Room for one cell of the given width at x in a row, made by pushing its
# neighbours along the row in order. The cost counts the unchanged cells
# that move first, then the distance that they move, then the cell's own.
proc eco_row_place { entries index x width low high want } {
  set moved 0
  set distance 0
  set moves {}
  set limit $x
  for { set i [expr { $index - 1 }] } { $i >= 0 } { incr i -1 } {
    lassign [lindex $entries $i] left size name changed movable
    if { $left + $size <= $limit } {
      break
    }
    set to [expr { $limit - $size }]
    if { !$movable || $to < $low || $left - $to > $::eco_push } {
      return {}
    }
    lappend moves $i $to
    incr moved [expr { !$changed }]
    incr distance [expr { $left - $to }]
    set limit $to
  }
  set limit [expr { $x + $width }]
  for { set i $index } { $i < [llength $entries] } { incr i } {
    lassign [lindex $entries $i] left size name changed movable
    if { $left >= $limit } {
      break
    }
    if { !$movable || $limit + $size > $high || $limit - $left > $::eco_push } {
      return {}
    }
    lappend moves $i $limit
    incr moved [expr { !$changed }]
    incr distance [expr { $limit - $left }]
    set limit [expr { $limit + $size }]
  }
  set cost [expr { $moved * 10**12 + $distance + abs($x - $want) }]
  return [list $cost $moved $distance $moves]
}

# Half-perimeter wire of a cell's nets with the cell at x y, and the point
# nearest the cell that makes it least (the median of the other pins' spans
# and the cell). Nets of more than 40 pins hardly change with one pin and
# are left out.
proc eco_net_spans { inst } {
  set spans {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40 } {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst } {
        set box [expr { [[$cell getMaster] isBlock] ? [$other getBBox] : [$cell getBBox] }]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] > 0 } {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $spans
}

proc eco_wire { spans x y } {
  set length 0
  foreach span $spans {
    lassign $span x_low x_high y_low y_high
    incr length [expr { max($x_high, $x) - min($x_low, $x) + max($y_high, $y) - min($y_low, $y) }]
  }
  return $length
}

proc eco_best_point { spans x y } {
  set xs [list $x]
  set ys [list $y]
  foreach span $spans {
    lassign $span x_low x_high y_low y_high
    lappend xs $x_low $x_high
    lappend ys $y_low $y_high
  }
  set middle [expr { [llength $xs] / 2 }]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

# Clock buffers, gates and registers stay in their rows, so that no clock
# wire is routed again for a cell given up. A trunk buffer given up by the
# lane's repair moved 16 um, and the global router then dropped the tree's
# spacing rule on two clock nets to clear its overflow.
proc eco_on_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# The row nearest y with room for a cell of the given width
proc eco_free_row { room width y } {
  set found {}
  dict for {row_y space} $room {
    if { $space >= $width && ($found eq {} || abs($row_y - $y) < abs($found - $y)) } {
      set found $row_y
    }
  }
  return $found
}

proc eco_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# With ECO_PIN_KEEPOUT set (um), bands of that depth on both sides of each
# edge of a hardened block that carries its pins, over the pins' span and
# ECO_PIN_KEEPOUT_MARGIN um beyond it, clipped to the core. They are the
# bands of the routed repair (hold_eco.tcl), for blocks whose master
# matches ECO_PIN_KEEPOUT_MASTERS.
proc eco_pin_bands { } {
  set keepout [eco_setting ECO_PIN_KEEPOUT 0]
  if { $keepout <= 0 } {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr { round($keepout * $dbu) }]
  set reach [expr { round([eco_setting ECO_PIN_KEEPOUT_MARGIN 20] * $dbu) }]
  set masters [eco_setting ECO_PIN_KEEPOUT_MASTERS *]
  set core [$block getCoreArea]
  set bands {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $masters [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } {
        continue
      }
      set pin [$iterm getBBox]
      foreach {edge near} [list \
        S [expr { [$pin yMin] - [$box yMin] }] N [expr { [$box yMax] - [$pin yMax] }] \
        W [expr { [$pin xMin] - [$box xMin] }] E [expr { [$box xMax] - [$pin xMax] }]] {
        if { $near < $dbu } {
          dict lappend edges $edge $pin
        }
      }
    }
    dict for {edge pins} $edges {
      set low [expr { [tcl::mathfunc::min {*}[lmap pin $pins { expr { $edge in {S N} ? [$pin xMin] : [$pin yMin] } }]] - $reach }]
      set high [expr { [tcl::mathfunc::max {*}[lmap pin $pins { expr { $edge in {S N} ? [$pin xMax] : [$pin yMax] } }]] + $reach }]
      switch $edge {
        S { set at [$box yMin] }
        N { set at [$box yMax] }
        W { set at [$box xMin] }
        E { set at [$box xMax] }
      }
      if { $edge in {S N} } {
        lassign [list $low [expr { $at - $depth }] $high [expr { $at + $depth }]] x0 y0 x1 y1
      } else {
        lassign [list [expr { $at - $depth }] $low [expr { $at + $depth }] $high] x0 y0 x1 y1
      }
      set x0 [expr { max($x0, [$core xMin]) }]
      set y0 [expr { max($y0, [$core yMin]) }]
      set x1 [expr { min($x1, [$core xMax]) }]
      set y1 [expr { min($y1, [$core yMax]) }]
      lappend bands [list $x0 $y0 $x1 $y1]
      utl::info FLW 985 "Pin keep-out of [$inst getName] ($edge edge, [llength $pins] pins):\
 [format "%.2f %.2f %.2f %.2f" [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }]] um."
    }
  }
  return $bands
}

# Whether x to x + width of a row meets one of its keep-out spans
proc eco_in_band { spans x width } {
  foreach span $spans {
    if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
      return 1
    }
  }
  return 0
}

# New and resized cells that overlap another cell are placed in the gap
# beside them, or else the fewest neighbours are pushed along the row.
# shift_reach holds the push in um, the rise in um to rows above or below,
# the most unchanged cells that one placement may push, the wire in um that
# moving an unchanged cell out of a full row is charged, and the share of
# the row length in percent that the rows within the rise keep free. A cell
# without room goes to the detailed placer, with every other cell LOCKED, at
# each reach in turn. Neither the cells that are placed nor the neighbours
# that they push land in a pin keep-out band (eco_pin_bands), while a
# replacement that fits where it stands stays there.
proc eco_legalize { start shift_reach reaches } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr { int([lindex $shift_reach 0] * $dbu / $site) * $site }]
  set height [expr { round([lindex $shift_reach 1] * $dbu) }]
  set most [lindex $shift_reach 2]
  set unchanged_cost [expr { round([lindex $shift_reach 3] * $dbu) }]
  set spare [expr { [lindex $shift_reach 4] / 100.0 }]
  set height_half [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / 2 }]
  set ::eco_push $reach

  # Rows and their cells
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  # The database's own hard placement blockages (the top's lane pin fields)
  # cut the rows. On the top's ECO, two hold buffers that stood flush with
  # the edge of lane 0's pin field grew into it as their wider twins, stayed
  # where they stood, and failed the placement check.
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    dict for {row_y row_segments} $segments {
      if { $row_y >= [$box yMax] || $row_y + 2 * $height_half <= [$box yMin] } {
        continue
      }
      set cut {}
      foreach segment $row_segments {
        lassign $segment low high orient
        if { [$box xMax] <= $low || [$box xMin] >= $high } {
          lappend cut $segment
          continue
        }
        if { [$box xMin] - $low >= $site } {
          lappend cut [list $low [expr { ([$box xMin] - $low) / $site * $site + $low }] $orient]
        }
        set right [expr { $low + ([$box xMax] - $low + $site - 1) / $site * $site }]
        if { $high - $right >= $site } {
          lappend cut [list $right $high $orient]
        }
      }
      dict set segments $row_y $cut
    }
  }

  # Keep-out spans of every row
  set bands [eco_pin_bands]
  set keepout {}
  foreach row_y [dict keys $segments] {
    foreach band $bands {
      lassign $band x0 y0 x1 y1
      if { $row_y < $y1 && $row_y + 2 * $height_half > $y0 } {
        dict lappend keepout $row_y [list $x0 $x1]
      }
    }
  }
  set rows {}
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set name [$inst getName]
    set new [expr { ![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [$master getName] }]
    if { $new } {
      dict set changed $name $inst
    }
    lassign [$inst getLocation] x y
    set movable [expr { [$inst getPlacementStatus] eq "PLACED" }]
    dict lappend rows $y [list $x [$master getWidth] $name $new $movable]
  }

  # Cells to place: every added cell, and every resized one that overlaps
  set pending {}
  dict for {y entries} $rows {
    set kept {}
    set right -1
    set last {}
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry left size name new
      if { $new && (![dict exists $start $name] || ![dict exists $segments $y]) } {
        dict set pending $name 1
        continue
      }
      # A resized cell that no longer lies within one row segment moves.
      if { $new } {
        set inside 0
        foreach segment [dict get $segments $y] {
          if { $left >= [lindex $segment 0] && $left + $size <= [lindex $segment 1] } {
            set inside 1
          }
        }
        if { !$inside } {
          dict set pending $name 1
          continue
        }
      }
      if { $left < $right } {
        if { $new } {
          dict set pending $name 1
          continue
        }
        if { [lindex $last 3] } {
          dict set pending [lindex $last 2] 1
        }
      }
      lappend kept $entry
      set last $entry
      set right [expr { $left + $size }]
    }
    set clean {}
    foreach entry $kept {
      if { ![dict exists $pending [lindex $entry 2]] } {
        lappend clean $entry
      }
    }
    dict set rows $y $clean
  }
  utl::info FLW 971 "Legalizing [dict size $pending] of [dict size $changed] new or resized instances."
  if { [llength $bands] > 0 } {
    set inside 0
    foreach name [dict keys $pending] {
      set inst [dict get $changed $name]
      lassign [expr { [dict exists $start $name] ? [lrange [dict get $start $name] 1 2] : [$inst getLocation] }] x y
      if { [dict exists $keepout $y] && [eco_in_band [dict get $keepout $y] $x [[$inst getMaster] getWidth]] } {
        incr inside
      }
    }
    utl::info FLW 986 "$inside of them stand in the [llength $bands] pin keep-out bands and leave them."
  }

  # Room left in every row once the replacements have grown
  set room {}
  dict for {y row_segments} $segments {
    set width 0
    foreach segment $row_segments {
      lassign $segment low high
      incr width [expr { $high - $low }]
    }
    dict set room $y $width
  }
  dict for {y entries} $rows {
    foreach entry $entries {
      if { [dict exists $room $y] } {
        dict incr room $y [expr { -[lindex $entry 1] }]
      }
    }
  }
  set crowd {}
  foreach name [dict keys $pending] {
    set inst [dict get $changed $name]
    lassign [expr { [dict exists $start $name] ? [lrange [dict get $start $name] 1 2] : [$inst getLocation] }] x y
    dict lappend crowd $y [list $x $name]
    if { [dict exists $room $y] } {
      dict incr room $y [expr { -[[$inst getMaster] getWidth] }]
    }
  }

  # Rows within the rise that cannot hold their cells with the spare share
  # free give up those that lengthen their nets least when they move to the
  # free row nearest the point that their nets pull them to. Cells taken
  # straight up out of the full rows at the memories' inputs had dragged
  # their port and hold-buffer nets 30 um up and down again, and the router
  # could not fit those wires (run record "Element lane, kit update"). An
  # unchanged cell is charged the given wire length more, since it counts
  # against the ECO's budget.
  set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
  set group [expr { max(1, $height / (2 * $height_half)) * 2 * $height_half }]
  set deficit {}
  set crowded {}
  dict for {y entries} $rows {
    if { ![dict exists $segments $y] } {
      continue
    }
    foreach segment [dict get $segments $y] {
      lassign $segment low high
      set free [expr { $high - $low }]
      set cells {}
      foreach entry $entries {
        lassign $entry left size name new movable
        if { $left >= $low && $left < $high } {
          incr free [expr { -$size }]
          if { $movable } {
            lappend cells [list $name $new $size]
          }
        }
      }
      if { [dict exists $crowd $y] } {
        foreach cell [dict get $crowd $y] {
          lassign $cell x name
          if { $x >= $low && $x < $high } {
            set size [[[dict get $changed $name] getMaster] getWidth]
            incr free [expr { -$size }]
            lappend cells [list $name 1 $size]
          }
        }
      }
      set key "[expr { ($y - $row_base) / $group }],$low"
      dict incr deficit $key [expr { round(($high - $low) * $spare) - $free }]
      dict lappend crowded $key {*}$cells
    }
  }
  dict for {key amount} $deficit {
    if { $amount > 0 } {
      set first [expr { $row_base + [lindex [split $key ,] 0] * $group }]
      dict for {row_y space} $room {
        if { $row_y >= $first && $row_y < $first + $group } {
          dict set room $row_y 0
        }
      }
    }
  }
  set candidates {}
  dict for {key cells} $crowded {
    if { [dict get $deficit $key] > 0 } {
      foreach cell $cells {
        lassign $cell name new size
        set inst [$block findInst $name]
        if { [eco_on_clock $inst] } {
          continue
        }
        set spans [eco_net_spans $inst]
        lassign [$inst getLocation] x y_now
        lassign [eco_best_point $spans [expr { $x + $size / 2 }] [expr { $y_now + $height_half }]] best_x best_y
        set target_y [eco_free_row $room $size $best_y]
        if { $target_y eq {} } {
          continue
        }
        set cost [expr { [eco_wire $spans $best_x [expr { $target_y + $height_half }]] \
          - [eco_wire $spans [expr { $x + $size / 2 }] [expr { $y_now + $height_half }]] }]
        if { !$new } {
          incr cost $unchanged_cost
        }
        lappend candidates [list $name $cost $size $key $new]
      }
    }
  }
  set left_over {}
  set evicted 0
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate name cost size key new
    if { [dict get $deficit $key] <= 0 } {
      continue
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y_now
    lassign [eco_best_point [eco_net_spans $inst] [expr { $x + $size / 2 }] [expr { $y_now + $height_half }]] best_x best_y
    set target_y [eco_free_row $room $size $best_y]
    if { $target_y eq {} } {
      continue
    }
    dict incr deficit $key [expr { -$size }]
    dict incr room $target_y [expr { -$size }]
    $inst setLocation [expr { max(0, $best_x - $size / 2) / $site * $site }] $target_y
    dict set left_over $name $inst
    if { ![dict exists $changed $name] } {
      incr evicted
    }
  }
  dict for {y entries} $rows {
    set kept {}
    foreach entry $entries {
      if { ![dict exists $left_over [lindex $entry 2]] } {
        lappend kept $entry
      }
    }
    dict set rows $y $kept
  }

  # Row placement
  set in_place 0
  set pushed 0
  set shifted 0
  foreach name [lsort -dictionary [dict keys $pending]] {
    if { [dict exists $left_over $name] } {
      continue
    }
    set inst [dict get $changed $name]
    set width [[$inst getMaster] getWidth]
    if { [dict exists $start $name] } {
      lassign [dict get $start $name] master x y
    } else {
      lassign [$inst getLocation] x y
    }
    set best {}
    foreach row_y [dict keys $segments] {
      set rise [expr { abs($row_y - $y) }]
      if { $rise > $height } {
        continue
      }
      set entries [dict get $rows $row_y]
      set spans [expr { [dict exists $keepout $row_y] ? [dict get $keepout $row_y] : {} }]
      set index 0
      while { $index < [llength $entries] \
        && 2 * [lindex $entries $index 0] + [lindex $entries $index 1] <= 2 * $x + $width } {
        incr index
      }
      foreach segment [dict get $segments $row_y] {
        lassign $segment low high orient
        set from [expr { $low + max(0, ($x - $reach - $low + $site - 1) / $site) * $site }]
        set to [expr { min($high - $width, $x + $reach) }]
        for { set at $from } { $at <= $to } { incr at $site } {
          if { $spans ne {} && [eco_in_band $spans $at $width] } {
            continue
          }
          set trial [eco_row_place $entries $index $at $width $low $high $x]
          if { $trial eq {} || [lindex $trial 1] > $most } {
            continue
          }
          if { $spans ne {} } {
            set pushed_in 0
            foreach {i to} [lindex $trial 3] {
              if { [eco_in_band $spans $to [lindex $entries $i 1]] } {
                set pushed_in 1
                break
              }
            }
            if { $pushed_in } {
              continue
            }
          }
          set cost [expr { [lindex $trial 0] + $rise }]
          if { $best eq {} || $cost < [lindex $best 0] } {
            set best [list $cost {*}[lrange $trial 1 end] $at $row_y $index $orient]
          }
        }
      }
    }
    if { $best eq {} } {
      dict set left_over $name $inst
      continue
    }

    lassign $best cost moved distance moves at row_y index orient
    set entries [dict get $rows $row_y]
    foreach {i to} $moves {
      [$block findInst [lindex $entries $i 2]] setLocation $to $row_y
      lset entries $i 0 $to
    }
    if { $row_y != $y || ![dict exists $start $name] } {
      $inst setOrient $orient
    }
    $inst setLocation $at $row_y
    dict set rows $row_y [linsert $entries $index [list $at $width $name 1 1]]
    if { $moved > 0 } {
      incr shifted
    } elseif { $distance > 0 } {
      incr pushed
    } else {
      incr in_place
    }
  }

  # Detailed placer for the rest, with the keep-out bands as placement
  # blockages while it runs
  if { [dict size $left_over] > 0 } {
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $left_over [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set blockages {}
    foreach band $bands {
      lappend blockages [odb::dbBlockage_create $block {*}$band]
    }
    set failed 1
    foreach distance $reaches {
      if { ![catch { detailed_placement -max_displacement $distance } message] } {
        set failed 0
        break
      }
      utl::warn FLW 972 "Legalization within $distance um failed."
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if { $failed } {
      error $message
    }
  }
  check_placement -verbose

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName] \
      && [lrange [dict get $start $name] 1 2] ne [$inst getLocation] } {
      incr moved
    }
  }
  utl::info FLW 974 "Placed $in_place in a gap beside them, $pushed by shifting other new cells, $shifted by shifting neighbours and [expr { [dict size $left_over] - $evicted }] by the detailed placer, which also moved $evicted unchanged cells out of full rows. $moved other cells have moved."
  return [dict size $changed]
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

proc eco_changed_cells { start } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $start $name] } {
      lassign [dict get $start $name] master x y orient
      set kept [expr { [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] }]
      if { $kept && ($master eq [[$inst getMaster] getName] || [eco_same_pins $inst $master]) } {
        continue
      }
    }
    lappend cells $inst
  }
  return $cells
}

# Signal and clock nets of every new, moved or reshaped cell, and every net
# whose pins changed. Untouched nets, clock nets among them, keep their wires.
proc eco_touched_nets { start start_pins } {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [eco_changed_cells $start] {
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

# Signal nets of every cell in the same row within reach (um) of a new,
# moved or reshaped cell
proc eco_neighbour_nets { start reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach * $dbu) }]
  set bin [expr { 4 * $dbu }]
  set rows {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set box [$inst getBBox]
    for { set b [expr { [$box xMin] / $bin }] } { $b <= [$box xMax] / $bin } { incr b } {
      dict lappend rows "[$box yMin],$b" $inst
    }
  }
  set nets {}
  foreach inst [eco_changed_cells $start] {
    set box [$inst getBBox]
    set low [expr { [$box xMin] - $reach }]
    set high [expr { [$box xMax] + $reach }]
    for { set b [expr { $low / $bin }] } { $b <= $high / $bin } { incr b } {
      if { ![dict exists $rows "[$box yMin],$b"] } {
        continue
      }
      foreach other [dict get $rows "[$box yMin],$b"] {
        set other_box [$other getBBox]
        if { [$other_box xMax] < $low || [$other_box xMin] > $high } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}

proc eco_destroy_wires { nets } {
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ---------------------------------------------------------------- rerouting
# The touched nets lose their wires, and so do the signal nets of every
# cell within 0.5 um of a changed one in its row. The detailed router's
# first three passes keep every other wire as it is, so in full rows the
# new wires only fit where the neighbours' nets are free to move as well.
# The global router routes the nets without wires, and the kept wires take
# their share of every routing cell. Returns the markers left.
proc eco_reroute { start start_pins drc_report log_pattern } {
  set touched [eco_touched_nets $start $start_pins]
  set clocks 0
  dict for {name net} $touched {
    if { [$net getSigType] eq "CLOCK" } {
      incr clocks
    }
  }
  set beside 0
  dict for {name net} [eco_neighbour_nets $start 0.5] {
    if { ![dict exists $touched $name] } {
      dict set touched $name $net
      incr beside
    }
  }
  utl::info FLW 955 "[dict size $touched] nets are routed again: $clocks clock nets and [expr { [dict size $touched] - $clocks - $beside }] signal nets touched by the ECO, and $beside signal nets of cells beside them."
  eco_destroy_wires [dict values $touched]
  global_route -allow_congestion -verbose \
    -congestion_report_file [file rootname $drc_report]_congestion.rpt

  # Each pass writes its markers, so that a reroute that stalls shows where.
  set route_args [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  eco_detailed_route $route_args $log_pattern
  set stream [open $drc_report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  utl::info FLW 956 "The ECO route ends with $markers markers."
  return $markers
}

# ---------------------------------------------------------------- detailed route
# A new cell beside an old one can leave the old cell's pins without an
# access point that fits the wires kept around them, and the router then
# stops with DRT-1231. The named instance's nets lose their wires then,
# clock nets included, and so does every signal net, and the router starts
# again. The router names the pin in the stage's log only.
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
    set nets {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
        lappend nets $net
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets $net
      }
    }
    utl::warn FLW 973 "No access point on a pin of [$inst getName]: its nets and every signal net are routed again."
    eco_destroy_wires $nets
  }
  if { ![design_is_routed] } {
    error "The ECO leaves unrouted nets."
  }
}
