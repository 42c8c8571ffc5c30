# ============================================================================
# refresh_masters.tcl : put the current LEF's block masters into a database
# ============================================================================
#
# A database keeps the masters that it was floorplanned with. When a
# hardened block is repaired and its abstract written again, the level
# above would carry the old abstract through to sign-off, whose macros
# check compares the two. Each block master is compared with the one in
# the LEF that the flow names (ADDITIONAL_LEFS): size, obstructions and pin
# shapes. Where they differ, every instance takes the LEF's master and the
# old one is removed; nothing is placed or routed again. ECO_DB names the
# database; a copy is written to ECO_DB_OUT only when a master changed.

read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc master_shapes { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach box [$master getObstructions] {
    lappend shapes [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list pin [$mterm getName] [expr { $layer eq "NULL" ? "" : [$layer getName] }] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set changed 0
foreach lef $::env(ADDITIONAL_LEFS) {
  # The LEF is read under a library name of its own, beside the old one.
  # The name is one that the database does not hold yet, since a refreshed
  # database keeps the library name that the last refresh gave.
  set stem refresh_[file rootname [file tail $lef]]
  for { set index 2 } { [$db findLib $stem] ne "NULL" } { incr index } {
    set stem refresh_[file rootname [file tail $lef]]_$index
  }
  set copy $::env(OBJECTS_DIR)/$stem.lef
  file copy -force $lef $copy
  read_lef -library $copy
  set lib [$db findLib $stem]
  if { $lib eq "NULL" } {
    error "Reading $lef again gave no library $stem."
  }
  set keep 0
  foreach new [$lib getMasters] {
    if { ![$new isBlock] } {
      continue
    }
    set old "NULL"
    foreach other [$db getLibs] {
      if { $other ne $lib && [$other findMaster [$new getName]] ne "NULL" } {
        set old [$other findMaster [$new getName]]
      }
    }
    if { $old eq "NULL" || [master_shapes $old] eq [master_shapes $new] } {
      continue
    }
    set count 0
    foreach inst [$block getInsts] {
      if { [$inst getMaster] eq $old } {
        if { ![$inst swapMaster $new] } {
          error "[$inst getName] does not take the new [$new getName] master."
        }
        incr count
      }
    }
    set old_lib [$old getLib]
    odb::dbMaster_destroy $old
    if { [llength [$old_lib getMasters]] == 0 } {
      odb::dbLib_destroy $old_lib
    }
    utl::info FLW 971 "[$new getName]: $count instances take the master of $lef, whose abstract differs from the database's."
    incr keep
    incr changed
  }
  if { !$keep } {
    odb::dbLib_destroy $lib
  }
  file delete $copy
}
if { $changed > 0 } {
  write_db $::env(ECO_DB_OUT)
} else {
  utl::info FLW 972 "Every block master matches its LEF."
}
