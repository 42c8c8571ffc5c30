# ============================================================================
# unit_counts.tcl : trial mapping with each unit kept apart
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---------------------------------------------------------------- units
# The front end names every instance's module base$path, so a base name
# keeps all of its instances. Everything not kept is flattened into its
# parent, and what is left in the level's own module is its glue.
set units {}
foreach base $::env(UNIT_MODULES) {
  set found [tee -q -s result.string select -list-mod "=${base}\$*"]
  foreach module [split [string trim $found] "\n"] {
    lappend units $module
  }
  setattr -mod -set keep_hierarchy 1 "=${base}\$*"
}

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE)] {
  lappend dont_use_args -dont_use $cell
}
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ---------------------------------------------------------------- generic
# Flattening stops at modules with keep_hierarchy, so the same two synth
# calls as the flow keep the units apart.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $extra_map]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

splitnets
yosys rename -wire t:*DFF*

chformal -remove
delete t:\$print
opt -purge

# ---------------------------------------------------------------- clock gates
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

# TRIAL_MAPPING=area maps for area alone, without delay target or buffering,
# to show what the flow's script adds. Its counts are for comparison only.
if { [env_var_equals TRIAL_MAPPING area] } {
  set abc_script $::env(OBJECTS_DIR)/abc_area_only.script
  set script [open $abc_script w]
  puts $script "strash\ndch\namap\ntopo"
  close $script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

check -assert -mapped
tee -q -o $::env(REPORTS_DIR)/unit_stat.txt stat {*}$lib_args

# ---------------------------------------------------------------- counts
# Standard cells only. Macros, lanes and the instances of kept units are
# left out of every column, and logic is cells less buffers and inverters.
set classes {
  cells      *_ASAP7_75t_*
  buffers    BUF*_ASAP7_75t_*
  inverters  INV*_ASAP7_75t_*
  flops      DFF*_ASAP7_75t_*
  gates      ICG*_ASAP7_75t_*
}
foreach {class pattern} $classes {
  set count($class) [dict create]
  foreach object [split [tee -q -s result.string select -list t:$pattern] "\n"] {
    set object [string trim $object]
    if { $object eq "" } {
      continue
    }
    set module [lindex [split $object /] 0]
    dict incr count($class) $module
  }
}

proc cell_count { class module } {
  upvar count count
  if { [dict exists $count($class) $module] } {
    return [dict get $count($class) $module]
  }
  return 0
}

set rows [linsert $units 0 $::env(DESIGN_NAME)]
set report [open $::env(REPORTS_DIR)/unit_counts.txt w]
set header [format "%-40s %8s %8s %9s %8s %8s %6s" \
  unit cells buffers inverters logic flops gates]
puts $report $header
puts $header

set total [dict create]
foreach module $rows {
  set values {}
  foreach class {cells buffers inverters flops gates} {
    lappend values [cell_count $class $module]
  }
  lassign $values cells buffers inverters flops gates
  set logic [expr { $cells - $buffers - $inverters }]
  if { $module eq $::env(DESIGN_NAME) } {
    set name "$module (glue)"
  } else {
    set name [lindex [split $module \$] 1]
  }
  set line [format "%-40s %8d %8d %9d %8d %8d %6d" \
    $name $cells $buffers $inverters $logic $flops $gates]
  puts $report $line
  puts $line
  foreach key {cells buffers inverters logic flops gates} {
    dict incr total $key [set $key]
  }
}

set line [format "%-40s %8d %8d %9d %8d %8d %6d" "$::env(DESIGN_NAME) (sum)" \
  {*}[lmap key {cells buffers inverters logic flops gates} { dict get $total $key }]]
puts $report $line
puts $line
close $report
