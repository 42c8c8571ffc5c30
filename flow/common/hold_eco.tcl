# ============================================================================
# hold_eco.tcl : slew, clock-slew, setup and hold repair on a routed database
# ============================================================================
#
# Hold is repaired after the tree on placement estimates. On the routed
# wires the fast corner reads a few tens of picoseconds worse at the
# memories' inputs, and buffers added at global route crowded the lane's
# channel so much that routing did not converge. This stage repairs slew,
# load, setup and hold on extracted parasitics, moves only the new and resized
# cells and routes again only the nets that they touch, from the
# incremental global route's guides. Every other wire, the clock tree's
# among them, stays as the router left it.
#
# One run is one round. ECO_INPUT names the database that it reads
# (5_2_drt, the router's result, by default) and ECO_OUTPUT the one that it
# writes (5_2_route, which the fill stage reads). The top runs two rounds:
# the second repairs what the first one's reroute changed.

proc eco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set eco_input [eco_env ECO_INPUT 5_2_drt]
set eco_output [eco_env ECO_OUTPUT 5_2_route]
set eco_stem [eco_env RUN_LOG_NAME_STEM 5_2_hold_eco]
set input_db $::env(RESULTS_DIR)/$eco_input.odb

# A session of its own runs each OpenROAD step that would spoil this
# session's database: they inherit the stage's environment.
proc eco_session { script } {
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
    $::env(FLOW_COMMON)/$script >@ stdout 2>@ stderr
}

# ---------------------------------------------------------------- masters
# A database keeps the masters it was floorplanned with. When a hardened
# block is repaired and its abstract rewritten, the level above would carry
# the old abstract to sign-off; refresh_masters.tcl puts the current LEF's
# masters in and writes a copy only when a master differs.
set refreshed $::env(OBJECTS_DIR)/${eco_input}_refreshed.odb
file delete -force $refreshed
set ::env(ECO_DB) $input_db
set ::env(ECO_DB_OUT) $refreshed
eco_session refresh_masters.tcl
if { [file exists $refreshed] } {
  set input_db $refreshed
}

# ---------------------------------------------------------------- parasitics
# extract_routed.tcl runs in a session of its own and writes only a SPEF.
set input_spef $::env(OBJECTS_DIR)/$eco_input.spef
set ::env(ECO_SPEF) $input_spef
set ::env(ECO_REPORT) 0
eco_session extract_routed.tcl

# With ECO_SKEW_WINDOW set (ps), clock_plan.tcl reads the registers'
# arrivals of both levels at the slow corner on the extracted wires, in a
# session of its own, and plans the stage changes that bring them into a
# window of that width; they are made below, ahead of the repair.
set clock_plan ""
if { [eco_env ECO_SKEW_WINDOW ""] ne "" } {
  set clock_plan $::env(OBJECTS_DIR)/${eco_stem}_clock_plan.txt
  file delete -force $clock_plan
  set ::env(ECO_DB) $input_db
  set ::env(ECO_CLOCK_PLAN) $clock_plan
  # With ECO_PLAN_RULES2 (the kit update's raised extraction rules) and
  # ECO_PLAN_VIEWS2 (the ECO lane's views) set, the plan also fits the
  # kit-update ECO's case: the database is extracted with those rules too.
  if { [eco_env ECO_PLAN_RULES2 ""] ne "" } {
    set rules $::env(RCX_RULES)
    set ::env(RCX_RULES) $::env(ECO_PLAN_RULES2)
    set ::env(ECO_SPEF) $::env(OBJECTS_DIR)/${eco_input}_raised.spef
    eco_session extract_routed.tcl
    set ::env(ECO_PLAN_SPEF2) $::env(ECO_SPEF)
    set ::env(RCX_RULES) $rules
    set ::env(ECO_SPEF) $input_spef
  }
  eco_session clock_plan.tcl
}

# The design is read without the stage's SDC. Its port budgets name the
# register nearest the mean clock arrival as -reference_pin, and the copy
# written at the tree named the register picked there, before the clock
# gates were balanced and on estimated wires. The committed SDC is read
# once the routed parasitics are in, so that the reference is picked on
# the routed tree, as sign-off picks it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input_db
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
# ECO_RC_DIR names a folder with a setRC.tcl of its own (the kit update's
# raised layer RC), which then gives the estimates of new wires.
if { [eco_env ECO_RC_DIR ""] ne "" } {
  set platform_dir $::env(PLATFORM_DIR)
  set ::env(PLATFORM_DIR) $::env(ECO_RC_DIR)
  source $::env(LAYER_PARASITICS_FILE)
  set ::env(PLATFORM_DIR) $platform_dir
} else {
  source $::env(LAYER_PARASITICS_FILE)
}
source_env_var_if_exists FASTROUTE_TCL
# Each stage of the flow sets the cells it may not use itself. Without
# this, the repair took the kit's HB4xp67 delay cell for hold, put it at
# the lane's obs_k ports and let it drive the ports' 26 um wires (14 fF,
# 252 ps at SS): those input paths then missed setup by 119 ps.
set_dont_use $::env(DONT_USE_CELLS)
# ECO_BANNED names a file of further cells, one a line, that the round may
# not use (the kit update's banned cells).
if { [eco_env ECO_BANNED ""] ne "" } {
  set banned {}
  foreach cell [split [string trim [exec cat $::env(ECO_BANNED)]] "\n"] {
    if { [[ord::get_db] findMaster $cell] ne "NULL" } {
      lappend banned $cell
    }
  }
  if { [llength $banned] == 0 } {
    error "No cell of $::env(ECO_BANNED) is in the libraries."
  }
  set_dont_use $banned
  utl::info FLW 989 "[llength $banned] banned cells of $::env(ECO_BANNED) are not used."
}
set block [ord::get_db_block]
# A filled database (the final stages' input) gives its gaps back, so that
# new cells find room; the fill stage runs again after the round.
remove_fillers

# Hold is repaired with this much to spare at the fast corner, since flat
# timing reads a block's inner hold a few picoseconds worse than the block
# alone.
set margin 10
if { [info exists ::env(HOLD_ECO_MARGIN)] } {
  set margin $::env(HOLD_ECO_MARGIN)
}

# The nets that the repair makes or changes have no extracted values;
# placement estimates are made first for them, and the SPEF then replaces
# them on every routed net. (Whether the resizer reads those estimates
# once the SPEF is in has not been shown: the after-ECO report below, on
# extracted wires read back, is what counts.)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# A load that the SDC sets after the parasitics is timed only once they
# are read again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input_spef
}

puts "Routed, before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------- repair
# Each net's pins are kept, so that any net whose pins change is routed
# again, whatever the repair did to it.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# ---------------------------------------------------------------- block clocks
# A clock leaf split (below) once took a net that drove two lanes' clock
# pins and put a buffer of its own in front of each: those two lanes were
# then clocked 20 and 37 ps after the other two, and no clock plan of the
# top's registers could bring both levels into one window. With
# ECO_JOIN_BLOCK_CLOCKS = 1, each split buffer (named *_split<n>_buf*)
# that drives only hardened blocks' pins is taken out, and its loads join
# its input net again; the changed nets are routed again below. The split
# now skips any net with a block's pin on it, so a rebuilt database has no
# such buffer and this step finds none.
# A split buffer is taken out by join_split: its loads go back on its
# input net, and the buffer and its output net go.
proc join_split { inst } {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  set out_net [$output getNet]
  set in_net [$input getNet]
  if { [llength [$out_net getBTerms]] > 0 } {
    error "Split buffer [$inst getName] drives a port."
  }
  foreach iterm [$out_net getITerms] {
    if { $iterm eq $output } {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
    utl::info FLW 987 "Clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joins [$in_net getName] again; split buffer [$inst getName] removed."
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
if { [eco_env ECO_JOIN_BLOCK_CLOCKS 0] } {
  set joined 0
  foreach inst [$block getInsts] {
    if { ![regexp {_split[0-9]+_buf} [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if { $output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL" } {
      continue
    }
    set out_net [$output getNet]
    set loads 0
    set blocks_only 1
    foreach iterm [$out_net getITerms] {
      if { $iterm eq $output } {
        continue
      }
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        set blocks_only 0
      }
      incr loads
    }
    if { !$blocks_only || $loads == 0 || [llength [$out_net getBTerms]] > 0 } {
      continue
    }
    join_split $inst
    incr joined
  }
  utl::info FLW 988 "$joined split buffers in front of hardened blocks' clock pins removed."
}

# ---------------------------------------------------------------- clock plan
# Root stages go in series in front of the register root chain's first
# cell, added leaf stages in front of the leaf buffer, both at the cell
# they precede (the legalizer gives them room); a removed stage's load
# takes the stage's input net, and the stage and its output net go.
proc plan_insert { cell load pin name } {
  set inst [$::block findInst $load]
  set dbu [$::block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set before [[$inst findITerm $pin] getNet]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $load/$pin] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name ${name}_buf -net_name $name
  # The tool may number the names it is given: the new net is the one
  # that the load's pin is now on.
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" || $net eq $before } {
    error "insert_buffer put no buffer in front of $load/$pin."
  }
  $net setSigType CLOCK
}
# A split buffer planned "midway" moves to the middle of an L-shaped path
# from its input net's driver to the centre of its loads: along the row
# first, or up first where the row-first point lies on a block or a
# placement blockage. The legalizer then gives it a site.
proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc blocked_at { x y } {
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        return 1
      }
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
      return 1
    }
  }
  return 0
}
proc plan_midway { inst } {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set driver ""
  foreach iterm [$in_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "The input net of [$inst getName] has no driver."
  }
  lassign [box_centre [$driver getBBox]] dx dy
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lassign [box_centre [[$iterm getInst] getBBox]] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      incr count
    }
  }
  set cx [expr { $sx / $count }]
  set cy [expr { $sy / $count }]
  set half [expr { (abs($cx - $dx) + abs($cy - $dy)) / 2 }]
  set stepx [expr { $cx >= $dx ? 1 : -1 }]
  set stepy [expr { $cy >= $dy ? 1 : -1 }]
  # along the row first
  if { $half <= abs($cx - $dx) } {
    set row_first [list [expr { $dx + $stepx * $half }] $dy]
  } else {
    set row_first [list $cx [expr { $dy + $stepy * ($half - abs($cx - $dx)) }]]
  }
  # up first
  if { $half <= abs($cy - $dy) } {
    set up_first [list $dx [expr { $dy + $stepy * $half }]]
  } else {
    set up_first [list [expr { $dx + $stepx * ($half - abs($cy - $dy)) }] $cy]
  }
  set point $row_first
  if { [blocked_at {*}$row_first] && ![blocked_at {*}$up_first] } {
    set point $up_first
  }
  lassign $point x y
  set box [$inst getBBox]
  set w [expr { [$box xMax] - [$box xMin] }]
  set h [expr { [$box yMax] - [$box yMin] }]
  lassign [$inst getLocation] ox oy
  $inst setLocation [expr { round($x - $w / 2) }] [expr { round($y - $h / 2) }]
  $inst setPlacementStatus PLACED
  set dbu [$::block getDbUnitsPerMicron]
  utl::info FLW 990 [format "Split buffer %s moves from %.2f %.2f to %.2f %.2f um, midway between its driver %s and its %d loads." \
    [$inst getName] [expr { double($ox) / $dbu }] [expr { double($oy) / $dbu }] \
    [expr { double($x - $w / 2) / $dbu }] [expr { double($y - $h / 2) / $dbu }] [$driver getName] $count]
}
if { $clock_plan ne "" } {
  if { ![file exists $clock_plan] } {
    error "clock_plan.tcl wrote no plan."
  }
  set stream [open $clock_plan]
  set plan_added 0
  set plan_removed 0
  set plan_moved 0
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    switch -- [lindex $line 0] {
      root {
        lassign $line - count first cell
        for { set i 1 } { $i <= $count } { incr i } {
          plan_insert $cell $first A eco_clock_root_$i
          incr plan_added
        }
      }
      add {
        lassign $line - leaf count cell pin
        for { set i 1 } { $i <= $count } { incr i } {
          plan_insert $cell $leaf $pin eco_clock_${leaf}_$i
          incr plan_added
        }
      }
      remove {
        set leaf [lindex $line 1]
        foreach stage [lrange $line 2 end] {
          set input [[$block findInst $leaf] findITerm A]
          set stage_inst [$block findInst $stage]
          set output_net [$input getNet]
          if { $stage_inst eq "NULL" || [[$stage_inst findITerm Y] getNet] ne $output_net } {
            error "Stage $stage does not drive $leaf."
          }
          set input_net [[$stage_inst findITerm A] getNet]
          $input disconnect
          $input connect $input_net
          foreach iterm [$stage_inst getITerms] {
            $iterm disconnect
          }
          odb::dbInst_destroy $stage_inst
          odb::dbNet_destroy $output_net
          incr plan_removed
        }
      }
      midway {
        set inst [$block findInst [lindex $line 1]]
        if { $inst eq "NULL" || ![regexp {_split[0-9]+_buf} [$inst getName]] } {
          error "No split buffer [lindex $line 1] to move."
        }
        plan_midway $inst
        incr plan_moved
      }
      default {
        error "Unknown clock plan line: $line"
      }
    }
  }
  close $stream
  utl::info FLW 981 "Clock plan made: $plan_added stages added, $plan_removed removed, $plan_moved split buffers moved midway."
  puts "After the clock plan, before the repair:"
  report_worst_slack -max
  report_worst_slack -min
}

# Slew on the extracted wires exceeded the kit's 320 ps limit on a few
# long nets, which the estimates at global route had passed. Setup is
# repaired by sizing and buffering only, since removed buffers and cloned
# gates would leave routed wires on pins of other nets.
#
# The tree builder's clusters are judged on estimated wires. On the routed
# top, four leaves of one gated tracker subtree spread their registers over
# up to 84 um of M2 and M3, and reached 123 ps of clock slew at SS (sign-off's
# limit is 60 ps at TT), while the repair below keeps every clock net as it
# is. With ECO_CLOCK_SLEW set (ps at the slow corner), each clock net that
# drives only registers and reaches that slew at one of them is split: its
# registers are grouped by place (clock_groups.tcl) into groups whose
# bounding box has a half perimeter of at most ECO_CLOCK_SPAN um, and each
# group gets a buffer of the net's own driver cell at the box's centre, so
# that every register of the leaf keeps the same number of stages.
source $::env(FLOW_COMMON)/clock_groups.tcl
proc eco_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set clock_slew [eco_env ECO_CLOCK_SLEW 0]
set clock_span [eco_env ECO_CLOCK_SPAN 30]
set split 0
if { $clock_slew > 0 } {
  set dbu [$block getDbUnitsPerMicron]
  set corner [lindex $::env(CORNERS) 0]
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
      continue
    }
    set driver ""
    set loads {}
    set worst 0
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      # A hardened block's clock pin is timed by the clock plan, and a
      # split in front of two lanes' pins made those lanes a stage later
      # than the other two.
      if { [[$inst getMaster] isBlock] } {
        set leaf 0
        break
      }
      if { [[$inst getMaster] isSequential] } {
        lappend loads $iterm
        continue
      }
      # The tree's dummy loads stay on the net.
      set dummy 1
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
          set dummy 0
        }
      }
      if { !$dummy } {
        set leaf 0
        break
      }
    }
    if { !$leaf || $driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach iterm $loads {
      set slew [get_property [eco_pin $iterm] slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $clock_slew } {
      lappend leaves [list $net $driver $loads $worst]
    }
  }
  foreach entry $leaves {
    lassign $entry net driver loads worst
    set cell [[[$driver getInst] getMaster] getName]
    set items [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]
    set groups [clock_groups $items [expr { round($clock_span * $dbu) }]]
    set index 0
    foreach group $groups {
      lassign $group gx gy members
      set pins [lmap iterm $members { eco_pin $iterm }]
      set cx [expr { double($gx) / $dbu }]
      set cy [expr { double($gy) / $dbu }]
      set name "[$net getName]_split$index"
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name ${name}_buf -net_name $name
      set new_net [$block findNet $name]
      if { $new_net ne "NULL" } {
        $new_net setSigType CLOCK
      }
      incr index
      incr split
    }
    utl::info FLW 968 "Clock leaf [$net getName] ([llength $loads] registers, [format %.1f $worst] ps at the $corner corner): [llength $groups] buffers of $cell."
  }
}

# With ECO_SPLIT_PINS set (a file of pin names, one a line, as sign-off's
# max_slew reports give them), the net of each listed pin has its loads
# split into groups of at most ECO_SPLIT_LOADS pins, each group behind a
# buffer of ECO_SPLIT_CELL at its centre. The groups are made by halving
# the loads' bounding box along its longer side until each is small
# enough. A driver that already has the kit's fastest threshold cannot be
# helped by a swap: the top's third sign-off run read 335 ps at FF on the
# far loads of one 73-load net, whose SLVT BUFx10 driver itself gave
# 20 ps; 111 ps of wire delay over 27 fF of wire made the slew.
proc split_groups { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $dx >= $dy ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}
set split_pins [eco_env ECO_SPLIT_PINS ""]
if { $split_pins ne "" } {
  set split_limit [eco_env ECO_SPLIT_LOADS 24]
  set split_cell [eco_env ECO_SPLIT_CELL BUFx4f_ASAP7_75t_SL]
  set dbu [$block getDbUnitsPerMicron]
  set split_nets {}
  set stream [open $split_pins]
  foreach name [split [string trim [read $stream]] "\n"] {
    if { $name eq "" } {
      continue
    }
    set inst [$block findInst [file dirname $name]]
    if { $inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL" } {
      error "The pin $name is not in the database."
    }
    set net [[$inst findITerm [file tail $name]] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      error "The pin $name is on no signal net."
    }
    dict set split_nets [$net getName] $net
  }
  close $stream
  dict for {name net} $split_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if { [llength [$net getBTerms]] > 0 || [llength $loads] <= $split_limit } {
      utl::warn FLW 979 "Net $name ([llength $loads] loads) is not split."
      continue
    }
    set index 0
    foreach group [split_groups $loads $split_limit] {
      set pins {}
      set sx 0
      set sy 0
      foreach entry $group {
        lassign $entry iterm x y
        lappend pins [eco_pin $iterm]
        incr sx $x
        incr sy $y
      }
      set cx [expr { double($sx) / [llength $group] / $dbu }]
      set cy [expr { double($sy) / [llength $group] / $dbu }]
      insert_buffer -buffer_cell $split_cell -load_pins $pins -location [list $cx $cy] \
        -buffer_name ${name}_split${index}_buf -net_name ${name}_split$index
      incr index
    }
    utl::info FLW 978 "Net $name: [llength $loads] loads split over $index buffers of $split_cell."
  }
}

# ECO_REPAIR = 0 leaves out the repairs below, so that a round makes only
# the splits above.
set repair [eco_env ECO_REPAIR 1]
set slew_margin [eco_env ECO_SLEW_MARGIN 0]
set setup_margin [eco_env ECO_SETUP_MARGIN 0]
if { !$repair } {
  utl::info FLW 977 "ECO_REPAIR = 0: no repair of slew, load, setup or hold in this round."
} else {
  if { $slew_margin > 0 } {
    log_cmd repair_design -verbose -slew_margin $slew_margin
  } else {
    repair_design_helper
  }
  repair_timing_helper -setup {*}[expr { $setup_margin > 0 ? [list -setup_margin $setup_margin] : {} }] -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing_helper -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -max_buffer_percent 10
}

# Only new, resized and moved cells (a split buffer planned midway) move:
# the others are LOCKED while the detailed placer runs and PLACED again
# after it.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName] \
    || [lrange [dict get $start $name] 1 2] ne [$inst getLocation] } {
    incr changed
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Instances that the round took out (a joined split buffer, a removed
# clock stage) leave nets whose pins changed, which are routed again.
set gone 0
dict for {name entry} $start {
  if { [$block findInst $name] eq "NULL" } {
    incr gone
  }
}
# An unchanged level is passed on as the router's own file.
if { $changed == 0 && $gone == 0 } {
  utl::info FLW 964 "Hold needs no repair: the routed database is kept as it is."
  file copy -force $input_db $::env(RESULTS_DIR)/$eco_output.odb
  close [open $::env(REPORTS_DIR)/${eco_stem}_drc.rpt w]
  exit
}
utl::info FLW 961 "Legalizing $changed new or resized instances; $gone removed."
# With ECO_PIN_KEEPOUT set (um), the new and resized cells keep out of a
# band of that depth on both sides of each edge of a hardened block that
# carries its pins, over the pins' span and ECO_PIN_KEEPOUT_MARGIN um
# beyond it (the block itself takes no cells). The top's closing round put
# 224 BUFx16f repeaters and 88 hold buffers in the 8 um below lane 0's pin
# field and round its lower-left corner, where the lanes' 487 pins each
# already meet the buses to the lanes beyond; all 883 of the router's
# remaining markers lay there. Cells already placed there stay, and the
# band is taken away again once the cells are legal. ECO_NEW_PADDING gives
# the new and resized cells that many sites of room on each side.
# ECO_PIN_KEEPOUT_MASTERS (a pattern) limits the bands to some blocks.
set keepout [eco_env ECO_PIN_KEEPOUT 0]
set keepout_margin [eco_env ECO_PIN_KEEPOUT_MARGIN 20]
set keepout_masters [eco_env ECO_PIN_KEEPOUT_MASTERS *]
set bands {}
if { $keepout > 0 } {
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr { round($keepout * $dbu) }]
  set reach [expr { round($keepout_margin * $dbu) }]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] || ![string match $keepout_masters [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } {
        continue
      }
      set pin [$iterm getBBox]
      foreach {edge near} [list \
        S [expr { [$pin yMin] - [$box yMin] }] N [expr { [$box yMax] - [$pin yMax] }] \
        W [expr { [$pin xMin] - [$box xMin] }] E [expr { [$box xMax] - [$pin xMax] }]] {
        if { $near < $dbu } {
          dict lappend edges $edge $pin
        }
      }
    }
    dict for {edge pins} $edges {
      set low [tcl::mathfunc::min {*}[lmap pin $pins { expr { $edge in {S N} ? [$pin xMin] : [$pin yMin] } }]]
      set high [tcl::mathfunc::max {*}[lmap pin $pins { expr { $edge in {S N} ? [$pin xMax] : [$pin yMax] } }]]
      set low [expr { $low - $reach }]
      set high [expr { $high + $reach }]
      switch $edge {
        S { set at [$box yMin] }
        N { set at [$box yMax] }
        W { set at [$box xMin] }
        E { set at [$box xMax] }
      }
      if { $edge in {S N} } {
        set rect [list $low [expr { $at - $depth }] $high [expr { $at + $depth }]]
      } else {
        set rect [list [expr { $at - $depth }] $low [expr { $at + $depth }] $high]
      }
      lassign $rect x0 y0 x1 y1
      set x0 [expr { max($x0, [$core xMin]) }]
      set y0 [expr { max($y0, [$core yMin]) }]
      set x1 [expr { min($x1, [$core xMax]) }]
      set y1 [expr { min($y1, [$core yMax]) }]
      lappend bands [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      utl::info FLW 982 "Pin keep-out of [$inst getName] ($edge edge, [llength $pins] pins):\
 [format "%.2f %.2f %.2f %.2f" [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }] [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }]] um."
    }
  }
}
set padding [eco_env ECO_NEW_PADDING 0]
if { $changed == 0 } {
  set padding 0
}
if { $padding > 0 } {
  set padded {}
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] && [$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock] } {
      lappend padded [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $padded] -left $padding -right $padding
}
detailed_placement -max_displacement {40 100}
foreach band $bands {
  odb::dbBlockage_destroy $band
}
if { $padding > 0 } {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------- rerouting
# The nets of every new, resized or moved instance lose their wires and are
# routed again from the incremental global route's guides; the router keeps
# all other wires. (Routing every net again had been needed only while the
# extraction in this session spoilt the wires that the router kept: it then
# stalled at about 278,000 violations.)
set touched {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    lassign [dict get $start $name] master x y orient
    if { [list $master $x $y $orient] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] } {
      continue
    }
  }
  lappend moved $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] \
    && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]) } {
    dict set touched $name $net
  }
}

# A new or moved cell can leave a neighbour's pins without an access point
# that fits the neighbour's old wires, and the router then stopped with
# DRT-1231 twenty minutes in (twice on the rebuilt top, each time on an
# untouched register beside a new buffer). So the signal nets of every cell
# in the same row within half a micron of a new, resized or moved cell are
# routed again as well. Clock nets keep their wires.
set dbu [$block getDbUnitsPerMicron]
set ::eco_reach [expr { $dbu / 2 }]
set ::eco_bin [expr { 4 * $dbu }]
set ::eco_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [$inst getBBox]
  for { set b [expr { [$box xMin] / $::eco_bin }] } { $b <= [$box xMax] / $::eco_bin } { incr b } {
    dict lappend ::eco_rows "[$box yMin],$b" $inst
  }
}
proc neighbours { inst } {
  set box [$inst getBBox]
  set low [expr { [$box xMin] - $::eco_reach }]
  set high [expr { [$box xMax] + $::eco_reach }]
  set found {}
  for { set b [expr { $low / $::eco_bin }] } { $b <= $high / $::eco_bin } { incr b } {
    set key "[$box yMin],$b"
    if { ![dict exists $::eco_rows $key] } {
      continue
    }
    foreach other [dict get $::eco_rows $key] {
      set other_box [$other getBBox]
      if { $other ne $inst && [$other_box xMax] >= $low && [$other_box xMin] <= $high } {
        dict set found [$other getName] $other
      }
    }
  }
  return [dict values $found]
}
proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
      lappend nets $net
    }
  }
  return $nets
}
set beside 0
foreach inst $moved {
  foreach other [neighbours $inst] {
    foreach net [signal_nets $other] {
      if { ![dict exists $touched [$net getName]] } {
        dict set touched [$net getName] $net
        incr beside
      }
    }
  }
}
utl::info FLW 966 "[llength $moved] new, resized or moved instances; $beside signal nets of cells beside them are routed again too."

set clocks 0
dict for {name net} $touched {
  if { [$net getSigType] eq "CLOCK" } {
    incr clocks
  }
}
utl::info FLW 962 "[dict size $touched] nets touched by the repair, $clocks of them clock nets; their wires are routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco_stem}_congestion.rpt
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set drc_report $::env(REPORTS_DIR)/${eco_stem}_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# A new cell beside an old one can leave an old cell's pins without an
# access point that fits the old wires, and the router then stops with
# DRT-1231 some twenty minutes in. On the rebuilt top it stopped so on the
# D pin of an untouched ingest register three times, with and without the
# neighbours' nets routed again, and on a second register once that was
# mended. So the first such stop takes the wires of every signal net away
# and routes them again from the global route's guides, which the kit's
# notes found clean on a block within 7 ps of slack; clock nets keep their
# wires. A later stop takes only the signal nets of the named instance and
# of every cell within 2 um and one row of it. With ECO_REROUTE_ALL = 0
# every stop is treated so: that full reroute moved the top's wires enough
# to put 50 pins over the slew limit that the repair had just met. The
# router names the pin in its log only, which the flow writes to the
# stage's log file.
set reroute_all [eco_env ECO_REROUTE_ALL 1]
proc inaccessible_instance { } {
  set name ""
  foreach log [glob -nocomplain $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log] {
    set stream [open $log]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
      set name $pin
    }
    close $stream
  }
  return [file dirname $name]
}
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route {*}$route_args } message] } {
    break
  }
  set inst [$block findInst [inaccessible_instance]]
  if { $attempt == 4 || ![string match *DRT-1231* $message] || $inst eq "NULL" } {
    error $message
  }
  if { $attempt == 1 && $reroute_all } {
    set count 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    utl::warn FLW 967 "No access point on a pin of [$inst getName]: all $count signal nets are routed again from their guides."
    continue
  }
  set box [$inst getBBox]
  set reach [expr { 2 * $dbu }]
  set row [expr { [$box yMax] - [$box yMin] }]
  set count 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
      || [$other_box yMax] < [$box yMin] - $row || [$other_box yMin] > [$box yMax] + $row } {
      continue
    }
    foreach net [signal_nets $other] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  utl::warn FLW 965 "No access point on a pin of [$inst getName]: $count signal nets around it are routed again."
}
if { ![design_is_routed] } {
  error "The hold ECO leaves unrouted nets."
}

# ---------------------------------------------------------------- result
# The database is written ahead of any extraction, which would drop the
# router's patches (min-area and corner fixes) from the wires.
orfs_write_db $::env(RESULTS_DIR)/$eco_output.odb

# The marker clean-up and the closing report run in sessions of their own
# (route_finish.tcl), once this session, which holds the whole design, has
# ended: with both in memory the top's clean-up route was killed for want
# of memory.
utl::info FLW 969 "[regexp -all -line {^\s*violation type:} [read [open $drc_report]]] router markers left ($drc_report)."
