# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# CI takes the views from the placed lane, so that the top's global
# placement does not wait for the lane's route.
set stage 6_final
if { [info exists ::env(VIEW_STAGE)] } {
  set stage $::env(VIEW_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The views are written without driving cells, since the timing model
# would otherwise add the clock port's driver to every arc. The top times
# its own drivers.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set views_sdc $::env(OBJECTS_DIR)/views.sdc
set target [open $views_sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $target $line
  }
}
close $source
close $target
read_sdc $views_sdc
source $::env(LAYER_PARASITICS_FILE)
if { $stage eq "6_final" } {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Extraction does not annotate the timer. Views written without reading
  # the values back had no wire delay at all: the lane's registers read
  # 289-368 ps of insertion at SS, against about 400 ps at sign-off.
  set spef $::env(OBJECTS_DIR)/views_[lindex $::env(CORNERS) 0].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]

# ---------------------------------------------------------------- insertion
# The block's own clock insertion from its clock port, registers and
# memories apart, for the top's clock tree: the view folds it into every
# arc, and the top times the block's flops by it.
report_worst_slack -max
set arrivals [dict create registers {} memories {}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    set group registers
    set pins CLK
  } elseif { [string match fake* $master] } {
    set group memories
    set pins {clk}
  } else {
    continue
  }
  foreach pin_name $pins {
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if { $pin ne "" } {
      dict lappend arrivals $group [get_property $pin arrival_max_rise]
    }
  }
}
set out [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_insertion_$corner.txt w]
puts $out "# $::env(DESIGN_NAME) clock insertion from the clock port at the $corner corner, ps"
puts $out [format "%-10s %6s %8s %8s %8s" group count min mean max]
dict for {group values} $arrivals {
  if { [llength $values] == 0 } {
    continue
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  puts $out [format "%-10s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
    [lindex $values 0] [expr { $sum / [llength $values] }] [lindex $values end]]
}
close $out

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef.new
