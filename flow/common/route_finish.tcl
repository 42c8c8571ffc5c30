# ============================================================================
# route_finish.tcl : marker clean-up and closing report of a repair round
# ============================================================================
#
# Runs after hold_eco.tcl, without a design of its own, and starts each
# step as a session of its own on the round's written database. After the
# full reroute that a DRT-1231 stop takes, the rebuilt top's route ended its
# 64 passes at 1,689 markers, unchanged over its last 20; a new
# detailed_route on the written database took them to 0 in five passes.

set stem $::env(RUN_LOG_NAME_STEM)
set repair_stem [string map {_finish {}} $stem]
set database $::env(RESULTS_DIR)/[expr { [info exists ::env(ECO_OUTPUT)] && $::env(ECO_OUTPUT) ne "" ? $::env(ECO_OUTPUT) : "5_2_route" }].odb

proc eco_session { script } {
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_COMMON)/$script >@ stdout 2>@ stderr
}
proc marker_count { report } {
  if { ![file exists $report] } {
    error "No router marker report $report."
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# ---------------------------------------------------------------- clean-up
set report $::env(REPORTS_DIR)/${repair_stem}_drc.rpt
set markers [marker_count $report]
set passes [expr { [info exists ::env(ECO_CLEAN_PASSES)] ? $::env(ECO_CLEAN_PASSES) : 3 }]
for { set pass 1 } { $markers > 0 && $pass <= $passes } { incr pass } {
  puts "Clean-up pass $pass on $markers router markers."
  set ::env(ECO_DRC_BEFORE) $report
  set report $::env(REPORTS_DIR)/${repair_stem}_clean$pass.rpt
  file delete -force $report $report.stopped
  set ::env(ECO_DB) $database
  set ::env(ECO_DRC) $report
  set ::env(ECO_LOG) $::env(LOG_DIR)/$stem.log
  eco_session route_clean.tcl
  set markers [marker_count $report]
  if { [file exists $report.stopped] } {
    break
  }
}
if { $markers > 0 } {
  puts "WARNING: the round's route keeps $markers router markers ($report)."
}

# ---------------------------------------------------------------- report
# Extraction does not annotate the timer: the values are written and read
# back in the report's own session.
set ::env(ECO_DB) $database
set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/[file rootname [file tail $database]].spef
set ::env(ECO_REPORT) 1
eco_session extract_routed.tcl
