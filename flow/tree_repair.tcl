# ============================================================================
# tree_repair.tcl - setup and hold repair on the built tree
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

set_dont_touch [get_cells -quiet {spare_gate_* spare_tie_*}]
source flow/port_buffers.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Case analysis holds the test ports still, so their nets show no slew and
# repair passes them by, though sign-off holds them to the limit. They are
# repaired free and held again.
unset_case_analysis [get_ports [dict keys $constant_ports]]
repair_design
dict for {port value} $constant_ports {
  set_case_analysis $value [get_ports $port]
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one, both loaded.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

source flow/supplies.tcl
source flow/save.tcl
