# ============================================================================
# clock.tcl : root clock gate of the lane at its clock pin
# ============================================================================

# The root gate and the register of its enable sit just inside the core
# above clk_core, so the ungated clock ends at the pin and the lane's tree
# starts from the gate.
source $::env(FLOW_COMMON)/place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]
set pin_box [[$block findBTerm clk_core] getBBox]
set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set y [expr { [[$block getCoreArea] yMin] / double($dbu) }]

set gate "NULL"
foreach iterm [$clock_net getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    set gate [$iterm getInst]
  }
}
if { $gate eq "NULL" } {
  utl::error FLW 931 "No clock gate on clk_core."
}
place_fixed_near $gate $x $y

# The enable register may sit behind an inverter, since the flops give QN.
set enable_flop [[place_driver [[$gate findITerm ENA] getNet]] getInst]
while { ![string match SDFH* [[$enable_flop getMaster] getName]] } {
  set enable_flop [[place_driver [[$enable_flop findITerm A] getNet]] getInst]
}
place_fixed_near $enable_flop $x $y
utl::info FLW 932 "Root gate [$gate getName] and [$enable_flop getName] placed at the clk_core pin."
