# ============================================================================
# eco.tcl : kit-update ECO on a level's frozen routed database
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
set kit $::env(KIT_UPDATE_DIR)
set start_spef $::env(OBJECTS_DIR)/eco_start.spef
source $eco_dir/sessions.tcl

# ---------------------------------------------------------------- masters
# The top's frozen database holds the frozen lane's abstract, and sign-off
# compares the ECO top's lane master with the ECO lane's LEF. Every block
# master is refreshed from the LEFs that the level reads before anything
# else, and the copy is written only when a master differs, so a level
# whose macros are unchanged starts from its frozen database itself.
set start_db [refresh $::env(ECO_START) $::env(OBJECTS_DIR)/eco_start_refreshed.odb]

# ---------------------------------------------------------------- frozen figures
# The kit's rules give the frozen figures, and the raised ones the loss
# that the update brings before any change.
set frozen_spef $::env(OBJECTS_DIR)/eco_start_kit.spef
extract $start_db $::env(PLATFORM_DIR)/rcx_patterns.rules $frozen_spef
extract $start_db $::env(RCX_RULES) $start_spef
margin $start_db $frozen_spef "frozen, kit rules"
margin $start_db $start_spef "frozen, raised rules"

# ---------------------------------------------------------------- design
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/reroute.tcl

read_db $start_db
read_sdc $::env(ECO_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# The level's setup sources setRC.tcl from PLATFORM_DIR, so PLATFORM_DIR
# points at the update while it is read. Wire estimates then follow the
# raised layers.
set platform_dir $::env(PLATFORM_DIR)
set ::env(PLATFORM_DIR) $kit
source $::env(LAYER_PARASITICS_FILE)
set ::env(PLATFORM_DIR) $platform_dir
source_env_var_if_exists FASTROUTE_TCL

# The list also holds flavors that the flow does not load.
set banned {}
foreach cell [split [string trim [exec cat $kit/dont_use.txt]] "\n"] {
  if { [$db findMaster $cell] ne "NULL" } {
    lappend banned $cell
  }
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]

proc eco_figures { title } {
  puts "$title:"
  foreach corner $::env(CORNERS) {
    puts [format "  %-8s setup %8.2f ps, TNS %9.2f ps   hold %8.2f ps, TNS %9.2f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start_spef
}
eco_figures "Frozen, raised rules"

# ---------------------------------------------------------------- replacement
set start [eco_cells]
set start_pins [eco_nets]
remove_fillers

set replacement {}
set table [open $kit/banned.tsv]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line "\t"] cell family rule substitute
  dict set replacement $cell $substitute
}
close $table

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $replacement $master] } {
    continue
  }
  set substitute [$db findMaster [dict get $replacement $master]]
  if { $substitute eq "NULL" || ![$inst swapMaster $substitute] } {
    utl::error FLW 952 "[$inst getName] ($master) cannot become [dict get $replacement $master]."
  }
  incr replaced
}
utl::info FLW 953 "Replaced $replaced banned instances."

# ---------------------------------------------------------------- clock leaves
# With ECO_LEAF_SPAN set (um), a clock net driven by a buffer that reaches
# farther than that is split when every sink more than half that distance
# away is a register. With ECO_LEAF_SLEW set as well (ps at the slow
# corner, on the raised rules' extraction read above), a net is split also
# when one of its registers reads more slew than that, and those registers
# leave it with the far ones. The registers that leave are grouped by place
# (clock_groups.tcl), so that none lies farther than a quarter of the span
# from its group's centre, and each group gets a new buffer of the driver's
# cell there. The widened lane's tree left one leaf driver 76 um from six
# of its registers, whose clock slew was 57 ps at TT on the frozen wires and
# 82.5 ps on the update's raised ones (sign-off's limit is 60 ps). Those
# registers get one stage more; the repair below times them on it.
source $::env(FLOW_COMMON)/clock_groups.tcl
set leaf_span [eco_setting ECO_LEAF_SPAN 0]
set leaf_slew [eco_setting ECO_LEAF_SLEW 0]
set leaf_splits 0
if { $leaf_span > 0 } {
  set dbu [$block getDbUnitsPerMicron]
  set slow_corner [lindex $::env(CORNERS) 0]
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if { $driver eq "" || [llength $sinks] == 0 \
           || ![string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    set reach 0
    set worst 0
    set registers 1
    foreach sink $sinks {
      set inst [$sink getInst]
      lassign [$inst getLocation] x y
      set distance [expr { (abs($x - $dx) + abs($y - $dy)) / double($dbu) }]
      set reach [expr { max($reach, $distance) }]
      set register [expr { [[$sink getMTerm] getName] eq "CLK" \
                             && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }]
      set slew 0
      if { $register } {
        set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
      }
      if { $distance > $leaf_span / 2.0 || ($leaf_slew > 0 && $slew > $leaf_slew) } {
        lappend far $sink
        if { !$register } {
          set registers 0
        }
      }
      set worst [expr { max($worst, $slew) }]
    }
    if { ($reach > $leaf_span || ($leaf_slew > 0 && $worst > $leaf_slew)) && $registers && [llength $far] > 0 } {
      lappend leaves [list $net $driver $far $reach $worst]
    }
  }
  foreach leaf $leaves {
    lassign $leaf net driver far reach worst
    set master [[$driver getInst] getMaster]
    set items [lmap sink $far { list $sink {*}[[$sink getInst] getLocation] }]
    set groups [clock_groups $items [expr { round($leaf_span / 2.0 * $dbu) }]]
    set names {}
    foreach group $groups {
      lassign $group cx cy members
      set name "eco_leaf_${leaf_splits}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ne "SIGNAL" } {
          continue
        }
        if { [$mterm getIoType] eq "INPUT" } {
          [$buffer findITerm [$mterm getName]] connect $net
        } else {
          [$buffer findITerm [$mterm getName]] connect $branch
        }
      }
      foreach sink $members {
        $sink disconnect
        $sink connect $branch
      }
      lappend names "$name ([llength $members])"
      incr leaf_splits
    }
    utl::info FLW 958 [format "Clock net %s (%d sinks, %.1f um from its driver, %.1f ps at %s): %d registers moved to %s (%s)." \
      [$net getName] [expr { [llength [$net getITerms]] - 1 - [llength $groups] + [llength $far] }] \
      $reach $worst $slow_corner [llength $far] [join $names ", "] [$master getName]]
  }
  global_connect
}

# A replacement takes the gap beside it, or pushes at most two neighbours
# within 3 um along its row or a row within 1.1 um (four rows) up or down.
# The bottom 22 um of the channel, at the memories' inputs, is full of port
# and hold buffers and cannot hold the wider twins. Where four rows cannot
# hold their cells with 5% of their length to spare, the cells whose nets
# gain least leave for the free row nearest the point that their nets pull
# them to, and an unchanged cell is charged 4 um of wire more. The detailed
# placer's reach grows only when the nearer one fails.
set shift {3 1.1 2 4 5}
set reaches {{5 2} {30 80} {60 160}}
eco_legalize $start $shift $reaches
write_db $::env(RESULTS_DIR)/6_0_eco_legal.odb

# Nets that the repair adds or changes get placement estimates with the
# raised RC, and every other net keeps its extraction.
eco_read_parasitics $start_spef $start_pins
eco_figures "Replaced, raised rules"

# ---------------------------------------------------------------- repair
# Sizing and buffering only, because removed buffers, swapped pins and
# cloned gates would leave routed wires on pins of other nets.
suppress_message STA 1651
repair_design_helper
repair_timing_helper -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing_helper -hold -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent 2
eco_legalize $start $shift $reaches

eco_read_parasitics $start_spef $start_pins
eco_figures "Repaired, before routing"

# The stage's databases: the rerouting reads the repaired one in a session
# of its own (eco/eco_route.tcl).
write_db $::env(RESULTS_DIR)/6_0_eco_place.odb
