# ============================================================================
# scan.tcl : scan chains of the top
# ============================================================================

# Chains 28 to 31 hold the stream flops. Chains 0 to 27 hold the core flops
# and the twelve lane chains, one lane chain in each of the first twelve,
# spliced in where the chain turns back to the west edge.
source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set report $::env(RESULTS_DIR)/scan_chains.txt
file delete $report

# ---------------------------------------------------------------- stream
scan_stitch clk_stream {28 29 30 31} west $report

# ---------------------------------------------------------------- lane chains
# Lane chains nearer the east edge go with the lower strips, which reach
# the channel, and those of lane 0 with the strips of the west part.
set lane_chains [dict create]
set chain_file [open build/bwca_lane/views/bwca_lane_scan.txt]
foreach line [split [read $chain_file] "\n"] {
  if { [llength $line] >= 3 } {
    dict set lane_chains [lindex $line 0] [lindex $line 2]
  }
}
close $chain_file

set segments {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "bwca_lane" } {
    continue
  }
  dict for {chain length} $lane_chains {
    scan_detach_segment $inst $chain
    set box [[$inst findITerm "scan_in\[$chain\]"] getBBox]
    lappend segments [list [$box xMin] $inst $chain $length]
  }
}
set segments [lsort -integer -decreasing -index 0 $segments]

# ---------------------------------------------------------------- core
set units [scan_units clk_core]
set total 0
foreach unit $units {
  incr total [llength $unit]
}
foreach segment $segments {
  incr total [lindex $segment 3]
}
set core_chains {}
for { set index 0 } { $index < 28 } { incr index } {
  lappend core_chains $index
}
set target [expr { ($total + [llength $core_chains] - 1) / [llength $core_chains] }]
set lengths {}
foreach index $core_chains {
  set length $target
  if { $index < [llength $segments] } {
    set length [expr { $target - [lindex $segments $index 3] }]
  }
  lappend lengths $length
}

set out [open $report a]
foreach index $core_chains legs [scan_order $units $lengths west] {
  lassign $legs outward homeward
  set items $outward
  set length [llength [concat $outward $homeward]]
  if { $index < [llength $segments] } {
    lassign [lindex $segments $index] x inst chain segment_length
    lappend items [list $inst $chain]
    incr length $segment_length
  }
  lappend items {*}$homeward
  scan_connect $index $items
  scan_record $out $index clk_core $length $items
}
close $out

# The scan enable gets its own buffer tree, 16 pins to a leaf buffer.
scan_enable_tree scan_en 16 BUFx4_ASAP7_75t_L
