# ============================================================================
# global_route.tcl - global routes, repair on their parasitics
# ============================================================================

set clock_tree_built 1
source flow/common.tcl
source flow/congestion.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_dont_touch [get_cells -quiet {spare_gate_* spare_tie_*}]
source flow/port_buffers.tcl

set reports $build_dir/reports
file mkdir $reports
file delete -force $reports/congestion.rpt $reports/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# A route can end with overflow and only warn, so the stage stops on the
# congestion report left after the repair.
global_route \
  -congestion_iterations   100 \
  -congestion_report_file  $reports/congestion.rpt \
  -verbose

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
# Case analysis holds the test ports still, so their nets show no slew and
# repair passes them by, though sign-off holds them to the limit. They are
# repaired free and held again.
unset_case_analysis [get_ports [dict keys $constant_ports]]
repair_design
dict for {port value} $constant_ports {
  set_case_analysis $value [get_ports $port]
}
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

check_congestion $reports/congestion_repair.rpt

check_placement -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/route_hold_fast.txt
puts [format "%-22s %.1f" setup_wns_slow_ps [worst_slack -corner slow -max]]
puts [format "%-22s %.1f" hold_wns_fast_ps [worst_slack -corner fast -min]]

source flow/supplies.tcl
source flow/save.tcl
