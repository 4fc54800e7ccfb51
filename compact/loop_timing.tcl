# ============================================================================
# loop_timing.tcl - statistics loop paths of a placed slice
# ============================================================================

source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

set banks [get_cells -hierarchical *u_bank*.u_macro]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
set update_registers [get_cells -hierarchical {*mean_next_l* *variance_next_l* *mean_error_l* *variance_error_l* *stored_l2*}]

set report [open $::env(STAGE_OUT).txt w]
puts $report "Statistics loop at the slow corner, placed, ideal clocks"
puts $report [format "%-28s %10s" group "slack (ps)"]
foreach {group option objects} [list \
    "bank reads"        -from    $banks \
    "update registers"  -to      $update_registers \
    "bank writes"       -to      $bank_inputs] {
  set path [lindex [find_timing_paths -path_delay max -corner slow $option $objects -group_path_count 1] 0]
  puts $report [format "%-28s %10.1f" $group [get_property $path slack]]
}
close $report

report_checks -path_delay max -corner slow -from $banks -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} > $::env(STAGE_OUT)_reads.rpt
report_checks -path_delay max -corner slow -to $update_registers -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} > $::env(STAGE_OUT)_updates.rpt
report_checks -path_delay max -corner slow -to $bank_inputs -group_path_count 3 -digits 1 \
  -fields {slew cap fanout} > $::env(STAGE_OUT)_writes.rpt
