# ============================================================================
# clock_groups.tcl : registers of a split clock net grouped by place
# ============================================================================
#
# A clock net that is split gets one new buffer for each group of the
# registers that leave it, at the centre of the group's bounding box. The
# groups are made bottom-up: each register starts as a group of its own,
# and the two groups whose joint bounding box has the smallest half
# perimeter are joined while that half perimeter is at most the span. So
# no register of a group lies farther than half the span (Manhattan) from
# its buffer, wherever the registers of the net lie. Grouping along one
# axis alone, or taking the centre of all the registers, can put the buffer
# between two groups that lie far apart: a lane's split put one at the
# centre of eight registers in two groups 85 um apart, and two of them read
# 90.9 ps of clock slew at TT against the limit of 60.
#
# items: a list of {key x y}, in database units; span: database units.
# Returns a list of groups, each {centre_x centre_y {key ...}}, in a fixed
# order (by the centre's x, then y), so that a run repeats exactly.

proc clock_groups { items span } {
  set groups {}
  foreach item [lsort -integer -index 2 [lsort -integer -index 1 $items]] {
    lassign $item key x y
    lappend groups [list $x $y $x $y [list $key]]
  }
  while { [llength $groups] > 1 } {
    set best -1
    set best_i -1
    set best_j -1
    set count [llength $groups]
    for { set i 0 } { $i < $count - 1 } { incr i } {
      lassign [lindex $groups $i] ax0 ay0 ax1 ay1
      for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
        lassign [lindex $groups $j] bx0 by0 bx1 by1
        set size [expr { max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0) }]
        if { $size <= $span && ($best < 0 || $size < $best) } {
          set best $size
          set best_i $i
          set best_j $j
        }
      }
    }
    if { $best < 0 } {
      break
    }
    lassign [lindex $groups $best_i] ax0 ay0 ax1 ay1 akeys
    lassign [lindex $groups $best_j] bx0 by0 bx1 by1 bkeys
    set joined [list [expr { min($ax0, $bx0) }] [expr { min($ay0, $by0) }] \
      [expr { max($ax1, $bx1) }] [expr { max($ay1, $by1) }] [concat $akeys $bkeys]]
    set groups [lreplace $groups $best_j $best_j]
    set groups [lreplace $groups $best_i $best_i $joined]
  }
  set result {}
  foreach group $groups {
    lassign $group x0 y0 x1 y1 keys
    lappend result [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] $keys]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $result]]
}
