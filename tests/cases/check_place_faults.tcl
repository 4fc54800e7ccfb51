# ============================================================================
# check_place_faults.tcl - placed slice with a lost macro and a lost supply
# ============================================================================

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# One statistics bank pushed past the east edge of the die
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - 5000}] [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
    break
  }
}

# One flop taken off VDD
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(STAGE_OUT).odb
