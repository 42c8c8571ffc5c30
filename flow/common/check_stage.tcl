# ============================================================================
# check_stage.tcl : constraints, macros and supplies of a placed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# ---------------------------------------------------------------- constraints
# The committed flow SDC is read afresh, since the stage's own copy was
# written by the timer and has already dropped whatever matched nothing.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {not found|matches no|no .* objects} $line] } {
    lappend failures "constraint matches nothing: $line"
  }
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [utl::redirectStringEnd]
puts $setup_log
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: There (is|are) (\d+) (unconstrained endpoint|unclocked register)} $line] } {
    lappend failures $line
  }
}

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
      && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ---------------------------------------------------------------- supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr loose
      if { $loose <= 10 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $loose > 10 } {
  lappend failures "[expr { $loose - 10 }] more supply pins are not on a supply net"
}
# Before detailed placement the cells are off their rows, so the grid alone
# is checked and the pins by the loop above.
set grid_args {}
if { [regexp {^3_[1-4]_} $::env(CHECK_DB)] } {
  set grid_args -floorplanning
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] {*}$grid_args } message] } {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

# ---------------------------------------------------------------- verdict
foreach failure $failures {
  puts "FAIL: $failure"
}
if { [llength $failures] } {
  puts "Stage check failed on $::env(CHECK_DB) with [llength $failures] findings."
  exit 1
}
puts "Stage check passed on $::env(CHECK_DB): constraints match, endpoints are constrained, macros are legal and every supply pin is connected."
