# ============================================================================
# fill.tcl - decaps and fillers in every gap of the rows
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

filler_placement $fill_cells
source flow/supplies.tcl
check_placement -verbose

# The router keeps the standing wires and mends what the decaps' M1 meets.
detailed_route \
  -output_drc           $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

source flow/save.tcl
