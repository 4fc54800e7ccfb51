# ============================================================================
# shift_hold.tcl - hold and removal repair in the shift mode
# ============================================================================

# The stage runs with MODE=shift, in which the reset ports are plain inputs
# with a removal check and the chains shift. ESTIMATE names the wires that
# the stage before it timed.
set clock_tree_built 1
source flow/common.tcl
source flow/congestion.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_dont_touch [get_cells -quiet {spare_gate_* spare_tie_*}]
source flow/port_buffers.tcl

set routed [expr {$::env(ESTIMATE) eq "global_routing"}]
if {$routed} {
  global_route -start_incremental
}
estimate_parasitics -$::env(ESTIMATE)

repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose

if {$routed} {
  file delete -force $build_dir/reports/congestion_shift.rpt
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_shift.rpt
  check_congestion $build_dir/reports/congestion_shift.rpt
}

source flow/supplies.tcl
source flow/save.tcl
