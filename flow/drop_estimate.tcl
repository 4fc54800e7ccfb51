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
# Only the macros draw current, each its own budget: the slice its signed-off
# power and each SRAM the figure of the requirements.
set block [ord::get_db_block]
set macro_power {
  ctn_slice        0.0588
  fakeram7_256x256 0.012
}
set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set watts [dict get $macro_power $master]
    set total [expr {$total + $watts}]
  } else {
    set watts 0.0
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "macro load %.1f mW" [expr {$total * 1000.0}]]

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
