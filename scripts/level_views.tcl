# ============================================================================
# level_views.tcl : netlist and SPEF of one level's database
# ============================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [glob $lib_dir/asap7sc7p5t_*_*VT_TT_nldm_2*.lib*] {
  if { ![string match *SRAM* $lib] && ![string match *250407* $lib] } {
    read_liberty $lib
  }
}
foreach macro { fakeram_256x128 fakeram_256x64 fakeregfile_32x46 } {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(VIEW_DB)
source $::env(FLOW_COMMON)/../$::env(VIEW_LEVEL)/setup.tcl

# ---------------------------------------------------------------- parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

if { $routed } {
  define_process_corner -ext_model_index 0 X
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if { [info exists ::env(RCX_RULES)] } {
    set rules $::env(RCX_RULES)
  }
  extract_parasitics -ext_model_file $rules
  write_spef $::env(VIEW_OUT).spef
} else {
  puts "level_views: [file tail $::env(VIEW_DB)] is not routed, so its parasitics are estimated from the placement"
  estimate_parasitics -placement -spef_file $::env(VIEW_OUT).spef
}

write_verilog $::env(VIEW_OUT).v
