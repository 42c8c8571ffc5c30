# ============================================================================
# sessions.tcl : master refresh, extraction and timing in own sessions
# ============================================================================

# Extraction rewrites the wires that it reads and drops the router's
# patches, and a route on top of them meets its own spoilt wires. Every
# extraction therefore runs in a session of its own that writes only a
# SPEF, and the setup at the slow corner is read in another, one mode each.
set margin_sdcs $::env(ECO_SDC)
if { [info exists ::env(MARGIN_SDCS)] } {
  set margin_sdcs $::env(MARGIN_SDCS)
}

# The database with the current LEF's block masters, or the one given when
# every master matches its LEF
proc refresh { database copy } {
  file delete -force $copy
  set ::env(ECO_DB) $database
  set ::env(ECO_DB_OUT) $copy
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_COMMON)/refresh_masters.tcl >@ stdout 2>@ stderr
  if { [file exists $copy] } {
    return $copy
  }
  return $database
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
