# ============================================================================
# eco.tcl : kit-update ECO on a level's frozen routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set kit $::env(KIT_UPDATE_DIR)

# ---------------------------------------------------------------- raised RC
# The level's setup sources setRC.tcl from PLATFORM_DIR, so PLATFORM_DIR
# points at the update while it is read. Its wire estimates then follow
# the raised layers.
set platform_dir $::env(PLATFORM_DIR)
set ::env(PLATFORM_DIR) $kit
source $::env(LAYER_PARASITICS_FILE)
set ::env(PLATFORM_DIR) $platform_dir
source_env_var_if_exists FASTROUTE_TCL

# The list also holds flavors that the flow does not load.
set banned {}
foreach cell [split [string trim [exec cat $kit/dont_use.txt]] "\n"] {
  if { [$db findMaster $cell] ne "NULL" } {
    lappend banned $cell
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# ---------------------------------------------------------------- frozen state
set start {}
set routed 0
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# Routed nets are extracted with the raised rules. The same file serves
# both corners, because the kit has one set of rules.
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  set spef $::env(OBJECTS_DIR)/eco_start.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- replacement
# The incremental global route starts first, so that it sees every net
# that a swap or a repair touches.
if { $routed } {
  remove_fillers
  global_route -start_incremental
} else {
  utl::warn FLW 951 "$::env(ECO_START) has no routed net: the ECO stops after legalization."
}

set replacement {}
set table [open $kit/banned.tsv]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line "\t"] cell family rule substitute
  dict set replacement $cell $substitute
}
close $table

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $replacement $master] } {
    continue
  }
  set substitute [$db findMaster [dict get $replacement $master]]
  if { $substitute eq "NULL" || ![$inst swapMaster $substitute] } {
    utl::error FLW 952 "[$inst getName] ($master) cannot become [dict get $replacement $master]."
  }
  incr replaced
}
utl::info FLW 953 "Replaced $replaced banned instances."

# Nets that the repair adds or changes get placement estimates with the
# raised RC, and every other net keeps its extraction. A swapped cell keeps
# the extracted wires of its nets until they are routed again.
estimate_parasitics -placement
if { $routed } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- legalization
# Only new and resized cells may move. The others are LOCKED while the
# detailed placer runs and PLACED again after it. Near the pins and the
# memories' inputs the rows are full of port and hold buffers, so a wider
# replacement can find its site only beyond the placer's default reach of
# 100 rows.
proc legalize { start } {
  set block [ord::get_db_block]
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] } {
      incr changed
    } elseif { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 954 "Legalizing $changed new or resized instances."
  foreach reach {{30 80} {60 160}} {
    if { ![catch { detailed_placement -max_displacement $reach } message] } {
      break
    }
    if { $reach eq {60 160} } {
      error $message
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# ---------------------------------------------------------------- repair
# No buffer is removed, and gates are not cloned or pin-swapped, so that
# every change beyond the replacements is a resize or a new buffer. A
# second round repairs what legalization moved.
set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
foreach round {1 2} {
  repair_design_helper
  repair_timing_helper -setup {*}$repair_args
  repair_timing_helper -hold {*}$repair_args
  legalize $start
  estimate_parasitics -placement
  if { $routed } {
    # Nets that the first round split with buffers no longer match the
    # extraction (STA-1651). They keep the figures of the whole old net
    # until they are rerouted.
    suppress_message STA 1651
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

if { !$routed } {
  write_db $::env(RESULTS_DIR)/eco_placed.odb
  exit
}

# ---------------------------------------------------------------- rerouting
# A cell whose pins keep their shapes and place (a Vt swap) keeps its
# wires. Every other changed cell's signal nets are routed again.
proc pin_shapes { mterm } {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc same_pins { inst old_name } {
  set old [[ord::get_db] findMaster $old_name]
  set new [$inst getMaster]
  if { $old eq "NULL" || [$old getWidth] != [$new getWidth] } {
    return 0
  }
  foreach mterm [$new getMTerms] {
    set before [$old findMTerm [$mterm getName]]
    if { $before eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $before] } {
      return 0
    }
  }
  return 1
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] master x y orient
    set kept [expr { [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]] }]
    if { $kept && ($master eq [[$inst getMaster] getName] || [same_pins $inst $master]) } {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 955 "Rerouting [dict size $touched] nets."
# The incremental router inherits the frozen wires' usage, and in the
# lane's full channel it never clears the last overflow. It then drops one
# clock rule every few minutes (GRT-0273). Its remaining congestion is left
# to the detailed router.
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop with DRT-1231 on pins that the ECO never touched.
# Their wires are then removed with all others, and the saved guides route
# the block again.
if { [catch { detailed_route {*}$route_args } message] } {
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  utl::warn FLW 956 "Detailed routing stopped on a pin access fault: every signal net is routed again."
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "The ECO leaves unrouted nets."
}

# ---------------------------------------------------------------- fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The constraints are the frozen level's. The final report and the views
# read them under both names.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
