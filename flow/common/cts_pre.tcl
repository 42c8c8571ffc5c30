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

# ---------------------------------------------------------------- hardened blocks
# A hardened block's clock pin would join the tree builder's macro tree,
# which balanced the top's registers against the block's insertion with a
# long delay chain. The level's own script (CTS_BRANCH_TCL) clocks them.
set ::hard_block_clocks {}
if { [info exists ::env(CTS_BRANCH_TCL)] } {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [string match fake* [$master getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || ![string match clk* [[$iterm getMTerm] getName]] } {
        continue
      }
      lappend ::hard_block_clocks [list [$inst getName] [$net getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 954 "Took [llength $::hard_block_clocks] hardened block clock pins off the tree."
}
