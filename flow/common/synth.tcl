# ============================================================================
# synth.tcl : Yosys mapping with clock gates and scan-ready flops
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The front end gives a black box's instances the genvars of its body as
# parameters, which the netlist must not carry.
foreach module [env_var_or_empty SYNTH_BLACKBOXES] {
  set cells [tee -q -s result.string select -list t:$module]
  foreach cell [split [string trim $cells] "\n"] {
    set text [tee -q -s result.string dump $cell]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $text] {
      setparam -unset $name $cell
    }
  }
}

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
# SLVT is kept out of mapping and left to timing repair, which spends it
# only on paths that need it.
set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use_args -dont_use $cell
}
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Gray-coded registers are crossing sources. Kept, they are not merged with
# the binary count that shares their top bit, so each bit keeps its name.
setattr -set keep 1 w:*_gray %ci1 t:*dff* %i

# ---------------------------------------------------------------- register arrays
# Register arrays are mapped to flops here, one word for each index. Left to
# the generic memory passes, an array whose words are all written together
# is widened first, and its flops take the names of the wide words
# (u_ring[0][32] for u_ring[1][0]), which the equivalence checks cannot pair.
if { [env_var_equals SYNTH_MAP_ARRAYS 1] } {
  memory_map
  opt_clean
}

# ---------------------------------------------------------------- generic
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $extra_map]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

# Flops take their register names before the purge drops the aliases, so
# that a register keeps its own name rather than that of a port it feeds.
# The equivalence and crossing checks report by these names.
splitnets
yosys rename -wire t:*DFF*

chformal -remove
delete t:\$print
opt -purge

# ---------------------------------------------------------------- clock gates
# Every group of eight or more registers with one enable gets a gate. SE is
# tied low here and joined to test_mode when scan is inserted.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt_clean

# ---------------------------------------------------------------- flops
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use_args
opt
setundef -zero

# ---------------------------------------------------------------- logic
set constr [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr

set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------- reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
