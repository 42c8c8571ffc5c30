# ============================================================================
# hold_eco.tcl : hold repair on the detailed-routed database
# ============================================================================
#
# Hold is repaired after the tree on placement estimates. On the routed
# wires the fast corner reads a few tens of picoseconds worse at the
# memories' inputs, and buffers added at global route crowded the lane's
# channel so much that routing did not converge. This stage repairs hold
# on extracted parasitics, moves only the new and resized cells and routes
# the level again from the incremental global route's guides. It
# reads 5_2_drt.odb (the router's result) and writes 5_2_route.odb, which
# the fill stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
source_env_var_if_exists FASTROUTE_TCL
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold is repaired with this much to spare at the fast corner, since flat
# timing reads a block's inner hold a few picoseconds worse than the block
# alone.
set margin 10
if { [info exists ::env(HOLD_ECO_MARGIN)] } {
  set margin $::env(HOLD_ECO_MARGIN)
}

# ---------------------------------------------------------------- parasitics
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/hold_eco_start.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "Routed, before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- repair
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Slew on the extracted wires exceeded the kit's 320 ps limit on a few
# long nets, which the estimates at global route had passed.
repair_design_helper
repair_timing_helper -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -max_buffer_percent 10

# Only new and resized cells move: the others are LOCKED while the
# detailed placer runs and PLACED again after it.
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
# Extraction drops the router's patches from the wires in memory, so an
# unchanged level is passed on as the router's own file.
if { $changed == 0 } {
  utl::info FLW 964 "Hold needs no repair: the routed database is kept as it is."
  file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit
}
utl::info FLW 961 "Legalizing $changed new or resized instances."
detailed_placement -max_displacement {40 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------- rerouting
# With the wires of the touched nets alone removed, the router took the
# untouched wires for obstacles of their own nets and stopped with 278,000
# violations and a crash (checkConnectivity). Every signal net therefore
# loses its wires, and the incremental global route's guides route the
# level again. The count of touched nets is logged for the record.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] master x y orient
    if { [list $master $x $y $orient] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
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
utl::info FLW 962 "[dict size $touched] nets touched by the repair."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/hold_eco_congestion.rpt
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if { ![design_is_routed] } {
  error "The hold ECO leaves unrouted nets."
}

# ---------------------------------------------------------------- result
# The database is written ahead of the extraction, which would drop the
# router's patches (min-area and corner fixes) from the wires.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "Routed, after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
