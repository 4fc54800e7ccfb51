# ============================================================================
# detail_route.tcl - detailed routes and antenna check
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
detailed_route \
  -output_drc           $reports/detail_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer    $max_routing_layer \
  -verbose              1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit states no antenna rules and has no diode, so the check finds
# nothing to repair. Its count stays in the report.
check_antennas -report_file $reports/antennas.rpt

source flow/supplies.tcl
source flow/save.tcl
