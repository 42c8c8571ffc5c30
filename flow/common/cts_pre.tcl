# ============================================================================
# cts_pre.tcl : memory clock pins off the tree builder's nets
# ============================================================================

# The tree builder puts every memory on a macro tree of its own, which
# clocks the memories well ahead of the registers that talk to them. Their
# clock pins are taken off here and hung on the register tree afterwards.
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set flops {}
    foreach other [$net getITerms] {
      if { [string match SDFH* [[[$other getInst] getMaster] getName]] } {
        lappend flops [[$other getInst] getName]
      }
    }
    lappend ::memory_clocks [list [$inst getName] [$net getName] $flops]
    $iterm disconnect
  }
}
utl::info FLW 951 "Took [llength $::memory_clocks] memory clock pins off the tree."
