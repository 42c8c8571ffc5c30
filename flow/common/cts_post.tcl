# ============================================================================
# cts_post.tcl : memory clocks, port budgets and repair after the tree
# ============================================================================

source $::env(FLOW_COMMON)/place.tcl

# ---------------------------------------------------------------- upper tree
if { [info exists ::env(CTS_TREE_TCL)] } {
  source $::env(CTS_TREE_TCL)
}

# ---------------------------------------------------------------- memory clocks
# Each memory gets a clock buffer of its own at its clock pins. It is fed
# from the tree four buffer stages above the leaf that clocks the nearest
# register of its old net, which is about what the buffer and its long
# input wire add, so the memory is clocked with its registers. Hung on the
# leaf itself, the memories shared one long wire with 700 ps of slew, and
# fed one stage up they came 80 ps late and took 3,300 hold buffers. A
# memory with no such register goes back on its old net.
set block [ord::get_db_block]
set memories [dict create]
foreach entry $::memory_clocks {
  lassign $entry name net_name flops
  dict lappend memories $name [list $net_name $flops]
}
dict for {name entries} $memories {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL" } {
      lappend pins $iterm
    }
  }
  lassign [lindex $entries 0] net_name flops
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set best ""
  foreach flop_name $flops {
    set box [[$block findInst $flop_name] getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set nearest $flop_name
    }
  }
  if { $best eq "" } {
    foreach pin $pins {
      $pin connect [$block findNet $net_name]
    }
    utl::info FLW 953 "$name back on $net_name."
    continue
  }

  set branch [[[$block findInst $nearest] findITerm CLK] getNet]
  set leaf_driver [[place_driver $branch] getInst]
  set master [$leaf_driver getMaster]
  for { set stage 0 } { $stage < 4 } { incr stage } {
    set driver [[place_driver $branch] getInst]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set branch [[$driver findITerm A] getNet]
  }
  if { [info exists ::memory_net] } {
    set branch $::memory_net
  }
  set buffer [odb::dbInst_create $block $master "${name}.clkbuf"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}.clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  utl::info FLW 952 "$name clocked from [$branch getName] through [$buffer getName]."
}

# A memory's own clock gate takes the place of its buffer: it stands at the
# memory's clock pin (the level's placement may have put it there already)
# and hangs on the same tap, so that the memory keeps its early clock. Its
# enable comes from a register a cycle ahead.
foreach entry $::memory_gates {
  lassign $entry name gate_name net_name flops
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set pin_box [[lindex [[[$gate getFirstOutput] getNet] getITerms] 0] getBBox]
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if { [$iterm getInst] ne $gate } {
      set pin_box [$iterm getBBox]
    }
  }
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best ""
  foreach flop_name $flops {
    set box [[$block findInst $flop_name] getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set nearest $flop_name
    }
  }
  if { $best eq "" } {
    $gate_clock connect [$block findNet $net_name]
    utl::info FLW 929 "$gate_name back on $net_name."
    continue
  }
  set branch [[[$block findInst $nearest] findITerm CLK] getNet]
  for { set stage 0 } { $stage < 4 } { incr stage } {
    set driver [[place_driver $branch] getInst]
    if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set branch [[$driver findITerm A] getNet]
  }
  if { [$gate getPlacementStatus] ne "FIRM" } {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  $gate_clock connect $branch
  utl::info FLW 930 "$name clocked from [$branch getName] through its gate $gate_name."
}

# ---------------------------------------------------------------- port budgets
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- register groups
source $::env(FLOW_COMMON)/clock_balance.tcl
set ::clock_routing [expr { [info exists ::env(CTS_ROUTED_BALANCE)] && $::env(CTS_ROUTED_BALANCE) }]
if { $::clock_routing } {
  set_global_routing_layer_adjustment $::env(CTS_SIGNAL_LAYERS) $::env(CTS_ROUTE_ADJUSTMENT)
  set_routing_layers -signal $::env(CTS_SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
  global_route
  global_route -start_incremental
}
set ::leaf_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::leaf_delay_count 0
set register_pins [core_register_pins]
set ::balance_late $::env(CTS_BALANCE_LATE)
set target ""
for { set pass 0 } { $pass < $::env(CTS_BALANCE_PASSES) } { incr pass } {
  set reached [balance_gates $register_pins $::env(CTS_BALANCE_STEP) 12.0 $target]
  if { $::env(CTS_BALANCE_FIXED) } {
    set target $reached
  }
}

# ---------------------------------------------------------------- hardened blocks
if { [info exists ::env(CTS_BRANCH_TCL)] } {
  source $::env(CTS_BRANCH_TCL)
}
if { $::clock_routing } {
  global_route -end_incremental -allow_congestion
}

# ---------------------------------------------------------------- scan order
# The order reads the same parasitics as the balance did.
if { [info exists ::env(CTS_SCAN_ORDER_TCL)] && $::env(CTS_SCAN_ORDER_TCL) ne "" } {
  if { $::clock_routing } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  source $::env(CTS_SCAN_ORDER_TCL)
}
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# Setup is repaired first with 60 ps to spare, since the lane's register
# paths read up to 60 ps worse at global route than with these placement
# estimates. Hold repair then keeps only the plain setup slack. Each memory
# input needs several hold buffers, more than the default cap of 20% of the
# lane's instances. A hold margin of 30 ps took 5,500 buffers, which the
# lane's channel could not place.
repair_timing_helper -setup -setup_margin 60

# The tree before hold repair is kept for the hold headroom check.
write_db $::env(RESULTS_DIR)/4_cts_prehold.odb
if { [info exists ::env(CTS_HOLD_CELL)] && $::env(CTS_HOLD_CELL) ne "" } {
  source $::env(FLOW_COMMON)/hold_cells.tcl
  hold_cells_insert [[ord::get_db] findMaster $::env(CTS_HOLD_CELL)] -15.0 150.0
  estimate_parasitics -placement
}
repair_timing_helper -hold -max_buffer_percent 35
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
