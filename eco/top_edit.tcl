# ============================================================================
# top_edit.tcl - closed top with the slice views of the late change
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set closed_dir [file dirname $stage_in]
read_spef $closed_dir/final.spef
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing with the new views
# ----------------------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "eco: top with the new slice views: setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold.txt

# ----------------------------------------------------------------------------
# Repair where the views need it
# ----------------------------------------------------------------------------
# With both slacks met the netlist and wires stay as closed, and so do the
# router's markers.
if {$setup >= 0 && $hold >= 0} {
  puts "eco: no repair"
  file copy -force $closed_dir/reports/route_drc.rpt $reports/route_drc.rpt
} else {
  repair_timing -setup -hold
  detailed_placement
  source flow/supplies.tcl
  global_route
  detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1
}

source flow/save.tcl
