# ============================================================================
# pdn.tcl : power grid of the lane
# ============================================================================

# ---------------------------------------------------------------- connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the lane's
# supply pins, which the top meets from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ---------------------------------------------------------------- macros
# The macros' supply pins are M4 bars across their width. The core grid's
# M5 straps, 5.4 um apart, crossed the 6.08 um register file with a single
# pair, and its bars' current came up through that pair alone: 2.45% of
# drop at the register file against 1.0%, where the rest of the lane read
# under 0.8%. Each macro therefore has a grid of its own with M5 straps
# that cross every bar at several points: 1.08 um apart over the register
# file (five pairs), 2.16 um over the capture macros (seven or eight
# pairs, leaving M5 tracks free between them), joined to the M6 straps.
proc lane_macro_grid { name masters pitch } {
  define_pdn_grid -name $name -macro -cells $masters \
    -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  if { [string match fakeregfile* $master] } {
    lane_macro_grid weights_grid $master 1.08
  } else {
    lane_macro_grid ${master}_grid $master 2.16
  }
}
