# ============================================================================
# eco_route.tcl : rerouting, fill and parasitics of the kit-update ECO
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
set margin_sdcs $::env(ECO_SDC)
if { [info exists ::env(MARGIN_SDCS)] } {
  set margin_sdcs $::env(MARGIN_SDCS)
}

proc extract { database rules spef } {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::eco_dir/extract.tcl >@ stdout 2>@ stderr
}

proc margin { database spef label } {
  foreach sdc $::margin_sdcs {
    set ::env(MARGIN_DB) $database
    set ::env(MARGIN_SPEF) $spef
    set ::env(MARGIN_SDC) $sdc
    set ::env(MARGIN_LABEL) $label
    exec $::env(OPENROAD_EXE) -exit -no_init $::eco_dir/margin.tcl \
      >@ stdout 2>@ stderr
  }
}

proc markers { report } {
  if { ![file exists $report] } {
    return 0
  }
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# ---------------------------------------------------------------- design
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/reroute.tcl

# The frozen cells and nets, read from the frozen database
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(ECO_START)
set start [eco_cells [[$frozen getChip] getBlock]]
set start_pins [eco_nets [[$frozen getChip] getBlock]]
odb::dbDatabase_destroy $frozen

read_db $::env(RESULTS_DIR)/6_0_eco_place.odb
set block [ord::get_db_block]
source_env_var_if_exists FASTROUTE_TCL

# ---------------------------------------------------------------- nets
# The touched nets lose their wires, and so do the signal nets of every
# cell within 0.5 um of a changed one in its row. The router's first three
# passes keep every other wire as it is, so in the rows at the memories'
# inputs, which are full, the new wires only fit where the neighbours'
# nets are free to move as well.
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

# The global router routes only the nets without wires, and the kept wires
# take their share of every routing cell.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# ---------------------------------------------------------------- detailed route
# Each pass writes its markers, so that a reroute that stalls shows where.
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
eco_detailed_route $route_args $::env(LOG_DIR)/*eco*.log
utl::info FLW 956 "The ECO route ends with [markers $drc_report] markers."
write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ---------------------------------------------------------------- fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The constraints are the frozen level's. The final report and the views
# read them under both names.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc

set eco_spef $::env(OBJECTS_DIR)/eco_routed.spef
extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(RCX_RULES) $eco_spef
margin $::env(RESULTS_DIR)/6_1_fill.odb $eco_spef "ECO, raised rules"
