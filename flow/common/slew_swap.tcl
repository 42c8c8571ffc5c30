# ============================================================================
# slew_swap.tcl : faster threshold for drivers over the slew limit
# ============================================================================
#
# A driver that sign-off finds over the slew limit takes the SLVT version of
# the same cell, which has the same footprint and pins, so that no cell
# moves and no wire is routed again. SLEW_PINS lists the pins that the
# sign-off run's max_slew reports name; a listed input pin names its net's
# driver. The routed database RESULTS_DIR/5_route.odb is written back.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Drivers of the listed pins
set drivers {}
set stream [open $::env(SLEW_PINS)]
foreach name [split [string trim [read $stream]] "\n"] {
  set inst [$block findInst [file dirname $name]]
  if { $inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL" } {
    error "The sign-off pin $name is not in the database."
  }
  set iterm [$inst findITerm [file tail $name]]
  if { [$iterm isOutputSignal] } {
    dict set drivers [$inst getName] $inst
    continue
  }
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      dict set drivers [[$other getInst] getName] [$other getInst]
    }
  }
}
close $stream

# Same cell, SLVT
set swapped 0
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster
  set new [$db findMaster $faster]
  if { $faster eq $master || $new eq "NULL" } {
    utl::warn FLW 975 "$name ($master) has no faster threshold."
    continue
  }
  $inst swapMaster $new
  incr swapped
}
utl::info FLW 976 "$swapped of [dict size $drivers] drivers take the SLVT version of their cell."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
