# ============================================================================
# eco_repair.tcl : repair of the rerouted ECO at its extracted parasitics
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
set kit $::env(KIT_UPDATE_DIR)
source $eco_dir/sessions.tcl

set routed $::env(RESULTS_DIR)/6_0_eco_route.odb
set routed_spef $::env(OBJECTS_DIR)/eco_route.spef
extract $routed $::env(RCX_RULES) $routed_spef
margin $routed $routed_spef "rerouted, raised rules"

# ---------------------------------------------------------------- design
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/reroute.tcl

read_db $routed
set block [ord::get_db_block]
set platform_dir $::env(PLATFORM_DIR)
set ::env(PLATFORM_DIR) $kit
source $::env(LAYER_PARASITICS_FILE)
set ::env(PLATFORM_DIR) $platform_dir
source_env_var_if_exists FASTROUTE_TCL

set banned {}
foreach cell [split [string trim [exec cat $kit/dont_use.txt]] "\n"] {
  if { [[ord::get_db] findMaster $cell] ne "NULL" } {
    lappend banned $cell
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

# The committed SDC is read once the routed parasitics are in. Its port
# budgets count from the register nearest the tree's mean arrival, as
# sign-off picks it, while the frozen level's written copy names the one
# picked before the tree was balanced. A load that the SDC sets is timed
# only once the parasitics are read again.
eco_read_parasitics $routed_spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
eco_read_parasitics $routed_spef
puts "Rerouted, raised rules:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ---------------------------------------------------------------- repair
# Sizing and buffering only, as in the ECO stage. Slew and setup keep 10%
# and 10 ps to spare, since sign-off extracts and times on its own. Hold
# keeps 3 ps: with 10 ps the repair put 163 buffers into the full rows at
# the ports, one of them went 30 um up from its port to keep the rows 5%
# free, and it cost the obs_k input 8.8 ps of setup after the reroute. Rows
# here give up cells only where they cannot hold them at all, and setup is
# repaired again once the new cells have their places.
set start [eco_cells]
set start_pins [eco_nets]
suppress_message STA 1651
set shift {3 1.1 2 4 0}
set reaches {{5 2} {30 80} {60 160}}
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 3 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -max_buffer_percent 2 -verbose
eco_legalize $start $shift $reaches
eco_read_parasitics $routed_spef $start_pins
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
eco_legalize $start $shift $reaches
eco_read_parasitics $routed_spef $start_pins

# repair_design judges each net on its own wire estimate, which read a
# 84 um net of the widened lane 20% faster than its extracted route (345 ps
# at SS against the limit of 320 after the repair). With ECO_UPSIZE_SLEW set
# (ps), every buffer that drives a load slower than that on the extracted
# wires is sized up two steps, once.
set upsize_slew [eco_setting ECO_UPSIZE_SLEW 0]
if { $upsize_slew > 0 } {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set_max_transition $upsize_slew [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set drivers {}
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      dict set drivers [$inst getName] $inst
    }
  }
  set upsized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour] } {
      continue
    }
    set index [lsearch -exact $sizes $size]
    set target [lindex $sizes [expr { min($index + 2, [llength $sizes] - 1) }]]_$flavour
    if { $target eq $master || [[ord::get_db] findMaster $target] eq "NULL" } {
      continue
    }
    utl::info FLW 959 "$name ($master) drives a load over $upsize_slew ps on the extracted wires: $target."
    replace_cell $name $target
    incr upsized
  }
  # the library's limits bind again
  set_max_transition 1e6 [current_design]
  if { $upsized > 0 } {
    eco_legalize $start $shift $reaches
    eco_read_parasitics $routed_spef $start_pins
  }
}
puts "Repaired, before routing:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- rerouting
# Clean-up reports of an earlier run of this stage would be read as this
# run's by eco_finish.tcl.
foreach stale [glob -nocomplain $::env(REPORTS_DIR)/eco_repair_clean*.rpt*] {
  file delete -force $stale
}
set markers 0
if { [llength [eco_changed_cells $start]] > 0 } {
  set markers [eco_reroute $start $start_pins $::env(REPORTS_DIR)/eco_repair_drc.rpt $::env(LOG_DIR)/*eco*.log]
} else {
  close [open $::env(REPORTS_DIR)/eco_repair_drc.rpt w]
}
write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb

# A reroute that leaves markers is cleaned up by route_finish.tcl in
# sessions of its own, and eco_finish.tcl then stops the stage if any
# marker is left. The lane's one-pass rebuild had stopped here with 169
# markers (run record "Element lane, kit update", section 12); the top's
# clock round's route had held 265 markers for eleven passes, and one
# clean-up route took them to 0.
if { $markers > 0 } {
  utl::warn FLW 991 "The repair's reroute leaves $markers router markers (eco_repair_drc.rpt); the clean-up routes follow."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log
