# ============================================================================
# scan.tcl : scan chains of the top
# ============================================================================

# Chains 28 to 31 hold the stream flops. Chains 0 to 27 hold the core flops
# and the twelve lane chains, one lane chain at the head of each of the
# first twelve.
source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set report $::env(RESULTS_DIR)/scan_chains.txt
file delete $report

# ---------------------------------------------------------------- stream
scan_stitch clk_stream {28 29 30 31} west $report

# ---------------------------------------------------------------- lane chains
# Chain c of lane l heads top chain 3l + c, fed straight from that scan_in
# port. The RTL gives the lane's scan inputs exactly these ports, so the
# lanes' inputs stay the same in functional mode and the equivalence checks
# compare them as they are.
set lane_chains [dict create]
set chain_file [open build/bwca_lane/views/bwca_lane_scan.txt]
foreach line [split [read $chain_file] "\n"] {
  if { [llength $line] >= 3 } {
    dict set lane_chains [lindex $line 0] [lindex $line 2]
  }
}
close $chain_file

set segments [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "bwca_lane" } {
    continue
  }
  if { ![regexp {^u_lane(\d+)$} [$inst getName] -> lane] } {
    utl::error FLW 905 "Lane instance [$inst getName] has no lane number."
  }
  dict for {chain length} $lane_chains {
    scan_detach_segment $inst $chain
    set index [expr { $lane * [dict size $lane_chains] + $chain }]
    dict set segments $index [list $inst $chain $length]
  }
}

# ---------------------------------------------------------------- core
set units [scan_units clk_core]
set total 0
foreach unit $units {
  incr total [llength $unit]
}
dict for {index segment} $segments {
  incr total [lindex $segment 2]
}
set core_chains {}
for { set index 0 } { $index < 28 } { incr index } {
  lappend core_chains $index
}
set target [expr { ($total + [llength $core_chains] - 1) / [llength $core_chains] }]
set lengths {}
foreach index $core_chains {
  set length $target
  if { [dict exists $segments $index] } {
    set length [expr { $target - [lindex [dict get $segments $index] 2] }]
  }
  lappend lengths $length
}

set out [open $report a]
foreach index $core_chains legs [scan_order $units $lengths west] {
  set items [concat {*}$legs]
  set length [llength $items]
  if { [dict exists $segments $index] } {
    lassign [dict get $segments $index] inst chain segment_length
    set items [linsert $items 0 [list $inst $chain]]
    incr length $segment_length
  }
  scan_connect $index $items
  scan_record $out $index clk_core $length $items
}
close $out

# The scan enable gets its own buffer tree, 16 pins to a leaf buffer.
scan_enable_tree scan_en 16 BUFx4_ASAP7_75t_L
