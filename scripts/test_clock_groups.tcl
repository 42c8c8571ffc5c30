# ============================================================================
# test_clock_groups.tcl : test of the grouping of split clock nets' registers
# ============================================================================
#
# tclsh scripts/test_clock_groups.tcl
#
# The grouping (flow/common/clock_groups.tcl) must leave no register farther
# than half the span (Manhattan) from its group's buffer, and must place each
# register in exactly one group. The bound is checked on the eight registers
# of the lane's clock leaf whose split put its one buffer between two groups
# (run record "Gain unit saturation repair and layout", section 4.4), and on
# 500 random draws. The same bound must reject that earlier split, which had
# one buffer at the centre of all eight: the test fails unless it does.

source [file join [file dirname [info script]] .. flow common clock_groups.tcl]

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

# Largest Manhattan distance from a buffer at (cx, cy) to its registers.
proc reach { cx cy members positions } {
  set worst 0
  foreach key $members {
    lassign [dict get $positions $key] x y
    set worst [expr { max($worst, abs($x - $cx) + abs($y - $cy)) }]
  }
  return $worst
}

# A grouping is good when every key is in one group and within span / 2 of
# its group's centre.
proc grouping_ok { groups positions span } {
  set seen {}
  foreach group $groups {
    lassign $group cx cy members
    if { [reach $cx $cy $members $positions] * 2 > $span } {
      return 0
    }
    foreach key $members {
      if { [dict exists $seen $key] } {
        return 0
      }
      dict set seen $key 1
    }
  }
  return [expr { [dict size $seen] == [dict size $positions] }]
}

# ---------------------------------------------------------------- the lane's leaf
# Eight registers, in um, with the rows of the lane's leaf (six at y = 52
# to 57 um, two at y = 140 um); their x positions are made up within the
# lane's width. Span 30 um (ECO_LEAF_SPAN 60 / 2), 1000 units a um.
set um 1000
set positions [dict create]
set items {}
foreach {key x y} {
  op_tag_39 20.1 140.2  cap_write 22.9 140.2
  r0 14.0 52.3  r1 18.4 53.4  r2 21.2 54.5  r3 25.6 55.6  r4 27.9 56.7  r5 30.3 57.1
} {
  set x [expr { round($x * $um) }]
  set y [expr { round($y * $um) }]
  dict set positions $key [list $x $y]
  lappend items [list $key $x $y]
}
set span [expr { 30 * $um }]
set groups [clock_groups $items $span]
if { ![grouping_ok $groups $positions $span] } {
  fail "the lane's leaf: a register lies more than 15 um from its buffer"
}
if { [llength $groups] != 2 } {
  fail "the lane's leaf: [llength $groups] groups, 2 expected"
}

# The earlier split: one buffer at the centre of all eight registers.
set sx 0
set sy 0
dict for {key position} $positions {
  incr sx [lindex $position 0]
  incr sy [lindex $position 1]
}
set old [list [list [expr { $sx / 8 }] [expr { $sy / 8 }] [dict keys $positions]]]
if { [grouping_ok $old $positions $span] } {
  fail "the bound accepts the earlier split, a buffer [expr { [reach {*}[lindex $old 0] $positions] / 1000.0 }] um from a register"
} else {
  puts "the bound rejects the earlier split ([expr { [reach {*}[lindex $old 0] $positions] / 1000.0 }] um to its farthest register), as it must"
}

# ---------------------------------------------------------------- random draws
expr { srand(20261230) }
for { set draw 0 } { $draw < 500 } { incr draw } {
  set count [expr { 1 + int(rand() * 40) }]
  set positions [dict create]
  set items {}
  for { set i 0 } { $i < $count } { incr i } {
    set x [expr { int(rand() * 120000) }]
    set y [expr { int(rand() * 170000) }]
    dict set positions r$i [list $x $y]
    lappend items [list r$i $x $y]
  }
  set span [expr { (10 + int(rand() * 50)) * $um }]
  set groups [clock_groups $items $span]
  if { ![grouping_ok $groups $positions $span] } {
    fail "draw $draw: $count registers, span $span"
  }
  if { [clock_groups $items $span] ne $groups } {
    fail "draw $draw: two runs gave different groups"
  }
}

if { $failures > 0 } {
  puts "test_clock_groups: $failures failures"
  exit 1
}
puts "test_clock_groups: passed (the lane's leaf and 500 random draws)"
