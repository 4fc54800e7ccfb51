# ============================================================================
# drop_estimate.tcl - macro-only static drop of a grid before placement
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance. They get M7's sheet value,
# which the extraction rules also give them.
set m7_sheet [expr {1.25311e-2 * 1000.0 * 0.032}]
foreach layer {M8 M9} {
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  set_layer_rc -layer $layer -resistance [expr {$m7_sheet / $width / 1000.0}]
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# Each macro draws its budget: the slice its signed-off power and each SRAM
# the figure of the requirements. The file that DROP_BUDGETS names can give
# other budgets (drop_macro_power, in W) and a power for the level's own
# cells (drop_cell_power), which is shared out by area; by default the cells
# draw nothing.
set block [ord::get_db_block]
if {[info exists ::env(DROP_BUDGETS)]} {
  source $::env(DROP_BUDGETS)
}
if {![info exists drop_macro_power]} {
  set drop_macro_power {
    ctn_slice        0.0588
    fakeram7_256x256 0.012
  }
}
set cell_watts [expr {[info exists drop_cell_power] ? $drop_cell_power : 0.0}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $drop_macro_power [$master getName]] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}

set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $drop_macro_power [$master getName]]} {
    set watts [dict get $drop_macro_power [$master getName]]
  } elseif {[$master getType] eq "CORE" && $cell_area > 0} {
    set watts [expr {$cell_watts * [$master getWidth] * [$master getHeight] / $cell_area}]
  } else {
    set watts 0.0
  }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "load %.1f mW, of which cells %.1f mW" [expr {$total * 1000.0}] [expr {$cell_watts * 1000.0}]]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The points of SOURCES, in the form that the flow writes for sign-off, are
# written as the solver's source file of the rail.
set rail $::env(RAIL)
set volts [dict get {VDD 0.7 VSS 0.0} $rail]
set handle [open $::env(SOURCES)]
set sources [open $stage_out.$rail.vsrc w]
set inside 0
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set inside [expr {$name eq $rail}]
  } elseif {$inside && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    puts $sources "$x, $y, 0.8, $volts"
  }
}
close $handle
close $sources

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $rail -vsrc $stage_out.$rail.vsrc -voltage_file $stage_out.$rail.voltage.csv
