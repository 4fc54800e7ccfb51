# ============================================================================
# detail_place.tcl - port buffers, repair and legal placement
# ============================================================================

source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

# Spare gates and their tie cells stay as placed; spare flops are left to
# the clock tree builder.
set_dont_touch [get_cells {spare_gate_* spare_tie_*}]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
buffer_ports
repair_design

# A level can keep its port buffers through this repair too, as the later
# stages do (keep_port_buffers).
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  source flow/port_buffers.tcl
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup -skip_pin_swap

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/supplies.tcl

write_verilog $stage_out.v
source flow/save.tcl
