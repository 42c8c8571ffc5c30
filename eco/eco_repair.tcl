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
puts "Repaired, before routing:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- rerouting
set markers 0
if { [llength [eco_changed_cells $start]] > 0 } {
  set markers [eco_reroute $start $start_pins $::env(REPORTS_DIR)/eco_repair_drc.rpt $::env(LOG_DIR)/*eco*.log]
}
write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb

# A reroute that stalls ends the stage once its database is written. The
# lane's one-pass rebuild had gone on to write its fill, GDS and views
# with 169 markers.
if { $markers > 0 } {
  utl::error FLW 983 "The repair's reroute leaves $markers router markers (eco_repair_drc.rpt)."
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_repair_antennas.log

# ---------------------------------------------------------------- slew on the new wires
# A net rerouted as a neighbour can come out longer than before. The
# scan-enable net of the resized res_weight[10] did, and seven SE pins
# then read 320.6 to 322.1 ps at SS against the 320 ps limit. Every driver
# whose loads read over 95% of the limit on the new extraction takes the
# faster Vt of the same cell, whose pins are the same, so that every wire
# stays as it is.
set repaired_spef $::env(OBJECTS_DIR)/eco_repair.spef
extract $::env(RESULTS_DIR)/6_0_eco_repair.odb $::env(RCX_RULES) $repaired_spef
eco_read_parasitics $repaired_spef
set slew_limit 320
set faster {_R _L _L _SL}
set swapped 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set driver ""
  set worst 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
  }
  if { $driver eq "" || $worst < 0.95 * $slew_limit } {
    continue
  }
  set master [[$driver getMaster] getName]
  foreach {from to} $faster {
    if { [string match *$from $master] } {
      set twin [string range $master 0 end-[string length $from]]$to
      if { [lsearch -exact $banned $twin] < 0 && [[ord::get_db] findMaster $twin] ne "NULL" } {
        $driver swapMaster [[ord::get_db] findMaster $twin]
        if { [eco_same_pins $driver $master] } {
          utl::info FLW 957 "[$driver getName]: $master to $twin, [format %.1f $worst] ps at its loads."
          incr swapped
          break
        }
        $driver swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
}
if { $swapped > 0 } {
  eco_read_parasitics $repaired_spef
  write_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
}
report_check_types -max_slew -max_capacitance -violators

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
