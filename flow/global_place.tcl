# ============================================================================
# global_place.tcl - timing-driven global placement
# ============================================================================

source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

global_placement \
  -density        $place_density \
  -timing_driven \
  -routability_driven \
  -pad_left       1 \
  -pad_right      1

source flow/save.tcl
