# ============================================================================
# eco_route.tcl : rerouting of the kit-update ECO placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/reroute.tcl

# The frozen cells and nets, read from the frozen database. A master
# refresh keeps every name and place, so this serves the refreshed copy too.
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(ECO_START)
set start [eco_cells [[$frozen getChip] getBlock]]
set start_pins [eco_nets [[$frozen getChip] getBlock]]
odb::dbDatabase_destroy $frozen

read_db $::env(RESULTS_DIR)/6_0_eco_place.odb
source_env_var_if_exists FASTROUTE_TCL

eco_reroute $start $start_pins $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(LOG_DIR)/*eco*.log
write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
