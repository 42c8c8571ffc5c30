# ============================================================================
# eco_finish.tcl : slew Vt swap, fill and write of the repaired ECO
# ============================================================================
#
# Runs after eco_repair.tcl and route_finish.tcl's clean-up routes, in a
# session of its own, on the written 6_0_eco_repair.odb. It stops the
# stage if the last marker report of the repair's route or of its
# clean-up routes holds any marker.

set eco_dir [file dirname [file normalize [info script]]]
set kit $::env(KIT_UPDATE_DIR)
source $eco_dir/sessions.tcl

# ---------------------------------------------------------------- markers
set report $::env(REPORTS_DIR)/eco_repair_drc.rpt
for { set pass 1 } { [file exists $::env(REPORTS_DIR)/eco_repair_clean$pass.rpt] } { incr pass } {
  set report $::env(REPORTS_DIR)/eco_repair_clean$pass.rpt
}
if { ![file exists $report] } {
  error "No marker report of the repair's route ($report)."
}
set stream [open $report]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if { $markers > 0 } {
  utl::error FLW 983 "The repair's route leaves $markers router markers after its clean-up ([file tail $report])."
}
utl::info FLW 992 "The repair's route ends with 0 router markers ([file tail $report])."

# ---------------------------------------------------------------- design
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/reroute.tcl

read_db $::env(RESULTS_DIR)/6_0_eco_repair.odb
set block [ord::get_db_block]
set platform_dir $::env(PLATFORM_DIR)
set ::env(PLATFORM_DIR) $kit
source $::env(LAYER_PARASITICS_FILE)
set ::env(PLATFORM_DIR) $platform_dir

set banned {}
foreach cell [split [string trim [exec cat $kit/dont_use.txt]] "\n"] {
  if { [[ord::get_db] findMaster $cell] ne "NULL" } {
    lappend banned $cell
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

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

# The ten register clock pins with the most slew on the final extraction
# (the worst of the loaded corners, the slow one; sign-off judges clock
# slew at TT on its own extraction).
set slews {}
foreach inst [$block getInsts] {
  if { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if { $pin ne "" } {
    lappend slews [list [get_property $pin slew_max] [$inst getName] [[[$inst findITerm CLK] getNet] getName]]
  }
}
puts "Register clock pins with the most slew (slowest loaded corner):"
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  lassign $entry slew name net
  puts [format "  %7.1f ps  %s on %s" $slew $name $net]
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

set eco_spef $::env(OBJECTS_DIR)/eco_routed.spef
extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(RCX_RULES) $eco_spef
margin $::env(RESULTS_DIR)/6_1_fill.odb $eco_spef "ECO, raised rules"
