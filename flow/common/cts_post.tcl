# ============================================================================
# cts_post.tcl : memory clocks, port budgets and repair after the tree
# ============================================================================

source $::env(FLOW_COMMON)/place.tcl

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

# ---------------------------------------------------------------- port budgets
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- register groups
source $::env(FLOW_COMMON)/clock_balance.tcl
set ::clock_routing [expr { [info exists ::env(CTS_ROUTED_BALANCE)] && $::env(CTS_ROUTED_BALANCE) }]
if { $::clock_routing } {
  set_global_routing_layer_adjustment $::env(CTS_SIGNAL_LAYERS) 0.25
  set_routing_layers -signal $::env(CTS_SIGNAL_LAYERS) -clock $::env(CTS_CLOCK_LAYERS)
  global_route
  global_route -start_incremental
}
set ::leaf_delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::leaf_delay_count 0
set register_pins [core_register_pins]
set ::balance_late $::env(CTS_BALANCE_LATE)
for { set pass 0 } { $pass < $::env(CTS_BALANCE_PASSES) } { incr pass } {
  balance_gates $register_pins 22.0 12.0
}

# ---------------------------------------------------------------- hardened blocks
if { [info exists ::env(CTS_BRANCH_TCL)] } {
  source $::env(CTS_BRANCH_TCL)
}
if { $::clock_routing } {
  global_route -end_incremental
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
repair_timing_helper -hold -max_buffer_percent 35
if { [env_var_exists_and_non_empty CTS_DPL_DISPLACEMENT] } {
  detailed_placement -max_displacement $::env(CTS_DPL_DISPLACEMENT)
} else {
  detailed_placement
}
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
