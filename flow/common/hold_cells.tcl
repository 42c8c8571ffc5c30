# ============================================================================
# hold_cells.tcl : one delay cell at each short register input
# ============================================================================

# Stock hold repair strings buffers of the smallest kind, three or four for
# a lane input that misses by 45 ps, and the kit update bans that kind.
# Each register input that misses hold by more than a small buffer's delay
# first gets one delay cell of a kind the update keeps, at the pin, where
# its short output wire keeps its slew low; stock repair then adds what is
# still missing. The cell goes only where setup has room for its slow-corner
# delay.
proc hold_cells_insert { master margin setup_room } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [$master getName]
  set pins {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    foreach name {D SI} {
      set iterm [$inst findITerm $name]
      if { [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins "[$inst getName]/$name"]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if { ![string is double -strict $hold] || ![string is double -strict $setup] } {
        continue
      }
      if { $hold < $margin && $setup > $setup_room } {
        lappend pins [list $inst $name $iterm]
      }
    }
  }
  set count 0
  foreach entry $pins {
    lassign $entry inst name iterm
    set box [$inst getBBox]
    set net_name "hold_cell_$count"
    insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/$name"] \
      -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
      -buffer_name ${net_name}_buf -net_name $net_name
    incr count
  }
  utl::info FLW 928 "Hold cells: [$master getName] put at $count register inputs."
}
