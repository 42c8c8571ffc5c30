# ============================================================================
# hold_headroom.tcl : hold slack by path class, frozen and kit update
# ============================================================================

# Runs in a level's ORFS environment at the fast corner on a stage database
# (HEADROOM_DB), once as built and once with the kit update's
# conditions: every banned cell swapped for its replacement and the raised
# wire estimates. Each class of register and memory input gets its hold
# slack before any repair, so that the margin of each class can be set
# from the shift.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HEADROOM_DB)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc class_of { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return memory
  }
  if { [[$iterm getMTerm] getName] eq "SI" } {
    return scan
  }
  return data
}

proc headroom { label } {
  set slacks [dict create scan {} data {} memory {}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { ![string match SDFH* [$master getName]] && !([$master isBlock] && [string match fake* [$master getName]]) } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if { [regexp {^(CLK|SE|[rw]?clk)$} $name] } {
        continue
      }
      set slack [get_property [get_pins "[$inst getName]/$name"] slack_min]
      if { [string is double -strict $slack] && abs($slack) < 1e6 } {
        dict lappend slacks [class_of $iterm] $slack
      }
    }
  }
  dict for { class values } $slacks {
    if { [llength $values] == 0 } {
      error "No $class endpoints timed."
    }
    set values [lsort -real $values]
    set count [llength $values]
    set below0 0
    set below10 0
    foreach value $values {
      if { $value < 0 } { incr below0 }
      if { $value < 10 } { incr below10 }
    }
    puts [format "HEADROOM %-6s %-7s %6d %8.1f %8.1f %8.1f %6d %6d" $label $class $count \
      [lindex $values 0] [lindex $values [expr { $count / 20 }]] [lindex $values [expr { $count / 2 }]] \
      $below0 $below10]
  }
}

# ---------------------------------------------------------------- as built
estimate_parasitics -placement
headroom frozen

# ---------------------------------------------------------------- kit update
set swapped 0
set stream [open $::env(HEADROOM_BANNED)]
gets $stream
set replacement [dict create]
while { [gets $stream line] >= 0 } {
  set fields [split $line "\t"]
  if { [lindex $fields 3] ne "" } {
    dict set replacement [lindex $fields 0] [lindex $fields 3]
  }
}
close $stream
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [dict exists $replacement $name] } {
    $inst swapMaster [$db findMaster [dict get $replacement $name]]
    incr swapped
  }
}
# The level's setup sources setRC.tcl from PLATFORM_DIR, which is pointed
# at the kit update's folder for the second case.
set platform $::env(PLATFORM_DIR)
set ::env(PLATFORM_DIR) $::env(HEADROOM_RC_DIR)
source $::env(LAYER_PARASITICS_FILE)
set ::env(PLATFORM_DIR) $platform
estimate_parasitics -placement
puts "HEADROOM swapped $swapped"
headroom update
puts "HEADROOM end"
