# ============================================================================
# macro_gates.tcl - each macro's clock gate beside its clock pin
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Gate places
# ----------------------------------------------------------------------------
# The gate that drives a macro's clock pin is found through the pin's net
# and placed just outside the macro's halo, level with the pin, on the side
# that the pin faces. The legalizer that follows moves it to a free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($macro_halo * $dbu)}]
set placed_gates 0

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match fakeram* [[$macro getMaster] getName]]} continue
  set clock [$macro findITerm clk]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    error "the clock pin of [$macro getName] is not connected"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock of [$macro getName] comes from no gate"
  }

  set pin [$clock getBBox]
  set box [$macro getBBox]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  if {[$pin xCenter] < [$box xCenter]} {
    set x [expr {[$box xMin] - $gap - $width}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set core [$block getCoreArea]
  set y [expr {max([$core yMin], min([$core yMax] - $height, [$pin yCenter] - $height / 2))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr placed_gates
}

if {!$placed_gates} {
  error "no macro clock gate found"
}
puts "macro clock gates placed beside their pins: $placed_gates"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/supplies.tcl

write_verilog $stage_out.v
source flow/save.tcl
