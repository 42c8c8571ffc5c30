# ============================================================================
# sessions.tcl : extraction and setup timing in sessions of their own
# ============================================================================

# Extraction rewrites the wires that it reads and drops the router's
# patches, and a route on top of them meets its own spoilt wires. Every
# extraction therefore runs in a session of its own that writes only a
# SPEF, and the setup at the slow corner is read in another, one mode each.
set margin_sdcs $::env(ECO_SDC)
if { [info exists ::env(MARGIN_SDCS)] } {
  set margin_sdcs $::env(MARGIN_SDCS)
}

proc extract { database rules spef } {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::eco_dir/extract.tcl >@ stdout 2>@ stderr
}

proc margin { database spef label } {
  foreach sdc $::margin_sdcs {
    set ::env(MARGIN_DB) $database
    set ::env(MARGIN_SPEF) $spef
    set ::env(MARGIN_SDC) $sdc
    set ::env(MARGIN_LABEL) $label
    exec $::env(OPENROAD_EXE) -exit -no_init $::eco_dir/margin.tcl \
      >@ stdout 2>@ stderr
  }
}
