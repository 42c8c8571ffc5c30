# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ---------------------------------------------------------------- netlist helpers
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Removes a constant driver and the buffers or ties behind it once nothing
# reads them any more.
proc scan_remove_unloaded { inst } {
  set block [ord::get_db_block]
  set output [$inst getFirstOutput]
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    set net [$output getNet]
    if { [llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  if { $output ne "NULL" && [$output getNet] ne "NULL" } {
    set net [$output getNet]
    $output disconnect
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [scan_driver $net]
    if { $driver ne "NULL" && [llength [scan_loads $net]] == 0 } {
      scan_remove_unloaded [$driver getInst]
    }
  }
}

# The clock port that a clock pin hangs from, through buffers, inverters
# and clock gates.
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------- swap
# Each plain flop has a mux-D scan twin of the same drive and Vt. Flops with
# an asynchronous set or reset have none and stay out of the chains.
proc scan_twin { master } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_swap_flops { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if { $twin eq "" } {
      continue
    }
    set name [$inst getName]
    $inst rename "${name}.plain"
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      [$inst findITerm $pin] disconnect
      if { $net ne "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
  }
  utl::info FLW 901 "Swapped $swapped flops for scan flops."
  return $swapped
}

# Synthesis ties the test enable of its own clock gates low. They join the
# test mode port, so that every gate is open in test mode.
proc scan_open_clock_gates { test_port } {
  set block [ord::get_db_block]
  set test [[$block findBTerm $test_port] getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if { $net eq $test } {
      continue
    }
    $enable disconnect
    $enable connect $test
    if { $net ne "NULL" } {
      set driver [scan_driver $net]
      if { $driver ne "NULL" } {
        scan_remove_unloaded [$driver getInst]
      }
    }
    incr joined
  }
  utl::info FLW 902 "Joined $joined clock gate test enables to $test_port."
}

# ---------------------------------------------------------------- stitch
proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A synchronizer's first stage is followed by its own second stage, so that
# the first stage feeds nothing but the next flop of its synchronizer. The
# second stage is the flop that it reaches directly or through one gate
# (the clear, or an inverter). Its name is that of the net it drives, which
# is not always sync_out.
proc scan_is_data_pin { iterm } {
  return [expr { [string match SDFH* [[[$iterm getInst] getMaster] getName]] \
    && [[$iterm getMTerm] getName] eq "D" }]
}

proc scan_sync_partner { flop } {
  set qn [[$flop findITerm QN] getNet]
  foreach load [scan_loads $qn] {
    if { [scan_is_data_pin $load] } {
      return [$load getInst]
    }
    set output [[$load getInst] getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    foreach next [scan_loads [$output getNet]] {
      if { [scan_is_data_pin $next] } {
        return [$next getInst]
      }
    }
  }
  return "NULL"
}

# Scan units of one clock domain: single flops, and synchronizer pairs.
proc scan_units { clock_port } {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] \
      && [scan_clock_root [$inst findITerm CLK]] eq $clock_port } {
      lappend flops $inst
    }
  }
  set paired [dict create]
  set units {}
  foreach flop $flops {
    if { [string match *sync_meta* [$flop getName]] } {
      set partner [scan_sync_partner $flop]
      if { $partner eq "NULL" } {
        utl::error FLW 903 "No second stage found for [$flop getName]."
      }
      dict set paired [$partner getName] 1
      lappend units [list $flop $partner]
    }
  }
  foreach flop $flops {
    if { ![string match *sync_meta* [$flop getName]] \
      && ![dict exists $paired [$flop getName]] } {
      lappend units [list $flop]
    }
  }
  return $units
}

# Orders the units into chains of the given lengths, in strips across the
# edge that holds the scan pins. In each strip the chain runs out along one
# half and back along the other, so both of its ends lie at that edge. Each
# chain comes back as two legs, out and back. The last chain takes what is
# left.
proc scan_order { units lengths edge } {
  if { $edge eq "south" } {
    set across 0
    set along 1
  } else {
    set across 1
    set along 0
  }
  set keyed {}
  foreach unit $units {
    lappend keyed [list [scan_center [lindex $unit 0]] $unit]
  }
  set keyed [lsort -real -index [list 0 $across] $keyed]
  set chains {}
  set next 0
  set last [expr { [llength $lengths] - 1 }]
  foreach length $lengths {
    set strip {}
    set count 0
    if { [llength $chains] == $last } {
      set length [llength $units]
      foreach unit $units {
        incr length [llength $unit]
      }
    }
    while { $count < $length && $next < [llength $keyed] } {
      set item [lindex $keyed $next]
      lappend strip $item
      incr count [llength [lindex $item 1]]
      incr next
    }
    set middle [expr { [llength $strip] / 2 }]
    set out [lsort -real -index [list 0 $along] [lrange $strip 0 [expr { $middle - 1 }]]]
    set back [lsort -real -decreasing -index [list 0 $along] [lrange $strip $middle end]]
    set legs {}
    foreach leg [list $out $back] {
      set flops {}
      foreach item $leg {
        lappend flops {*}[lindex $item 1]
      }
      lappend legs $flops
    }
    lappend chains $legs
  }
  return $chains
}

# Equal lengths for a number of chains.
proc scan_lengths { total count } {
  set lengths {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    lappend lengths [expr { ($chain + 1) * $total / $count - $chain * $total / $count }]
  }
  return $lengths
}

# Detaches the scan pins of a hardened block from the nets that the RTL gave
# them, so that its chains can be spliced into the top's.
proc scan_detach_segment { inst index } {
  set block [ord::get_db_block]
  [$inst findITerm "scan_in\[$index\]"] disconnect
  set output [$inst findITerm "scan_out\[$index\]"]
  $output disconnect
  set net [odb::dbNet_create $block "[$inst getName].scan_out_$index"]
  $output connect $net
}

# Connects scan_in[index], the items in order and scan_out[index]. An item
# is a flop, or a block's chain given as {instance chain}. The constant that
# drove scan_out is removed, and a buffer drives the port.
proc scan_connect { index items } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach item $items {
    if { [llength $item] == 2 } {
      lassign $item inst chain
      [$inst findITerm "scan_in\[$chain\]"] connect $previous
      set previous [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    [$item findITerm SI] connect $previous
    set previous [[$item findITerm QN] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$item getName].scan_q"]
      [$item findITerm QN] connect $previous
    }
  }
  set port [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [scan_driver $port]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    $driver disconnect
    scan_remove_unloaded $inst
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
}

# Stitches one clock domain into chains of equal length.
proc scan_stitch { clock indexes edge report } {
  set units [scan_units $clock]
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains [scan_order $units [scan_lengths $total [llength $indexes]] $edge]
  set out [open $report a]
  foreach index $indexes legs $chains {
    set flops [concat {*}$legs]
    scan_connect $index $flops
    scan_record $out $index $clock [llength $flops] $flops
  }
  close $out
}

proc scan_record { out index clock length items } {
  set names {}
  foreach item [list [lindex $items 0] [lindex $items end]] {
    if { [llength $item] == 2 } {
      lappend names "[[lindex $item 0] getName]/scan_in\[[lindex $item 1]\]"
    } else {
      lappend names [$item getName]
    }
  }
  puts $out [format "%-4s %-12s %5d  %s  %s" $index $clock $length {*}$names]
  utl::info FLW 904 "Scan chain $index on $clock holds $length flops."
}

# ---------------------------------------------------------------- scan enable
# The scan enable reaches every scan flop, so it gets a buffer tree of its
# own here rather than from the repair of long nets, which left 24 SE pins
# of the lane at 337.5 ps of slew at the slow corner (limit 320). The loads
# are split in halves across their longer extent until a group holds at
# most leaf_size pins; each group gets a buffer at its centre. The buffers
# are grouped the same way, eight to a buffer, until eight or fewer are
# left on the port's net. Buffers are placed at the centres and left to the
# placer.
proc scan_enable_split { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr { ([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1 }]
  set items [lsort -integer -index $index $items]
  set middle [expr { [llength $items] / 2 }]
  return [concat [scan_enable_split [lrange $items 0 [expr { $middle - 1 }]] $limit] \
    [scan_enable_split [lrange $items $middle end] $limit]]
}

proc scan_enable_tree { enable_port leaf_size master } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $enable_port] getNet]
  set buffer_master [$db findMaster $master]
  set items {}
  foreach iterm [scan_loads $port_net] {
    set box [$iterm getBBox]
    lappend items [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
  }
  set loads [llength $items]
  set level 0
  set limit $leaf_size
  set buffers 0
  while { [llength $items] > 8 } {
    set next {}
    set group_index 0
    foreach group [scan_enable_split $items $limit] {
      set name "scan_en_tree_${level}_${group_index}"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buf"]
      set x 0
      set y 0
      foreach item $group {
        lassign $item ix iy iterm
        $iterm disconnect
        $iterm connect $net
        incr x $ix
        incr y $iy
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $port_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr group_index
      incr buffers
    }
    set items $next
    set limit 8
    incr level
  }
  utl::info FLW 905 "Scan enable $enable_port: $loads loads under $buffers buffers in $level levels."
}
