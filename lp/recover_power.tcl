# ============================================================================
# recover_power.tcl - cell sizing and Vt recovery where slack allows
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

set_dont_touch [get_cells -quiet {spare_gate_* spare_tie_*}]
source flow/port_buffers.tcl

proc cell_power {} {
  return [lindex [sta::design_power [sta::find_corner slow]] 3]
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
# Cells on paths with slack beyond the repair margins take a smaller size or
# a slower flavour. Setup keeps its margin at the slow corner, and hold is
# repaired again at the fast one.
set power_before [cell_power]
repair_timing -recover_power $power_recovery_percent -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set power_after [cell_power]
puts [format "cell power at the slow corner, default activity: %.3f mW before, %.3f mW after" \
  [expr {$power_before * 1e3}] [expr {$power_after * 1e3}]]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

source flow/supplies.tcl
source flow/save.tcl
