# ============================================================================
# top_paths.tcl - wide paths of a globally routed top
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
estimate_parasitics -global_routing

set slices [get_cells u_slice*]
set turns  [get_cells -hierarchical *u_ct_h*.u_macro]

set report [open $::env(STAGE_OUT).txt w]
puts $report "Paths of the top at the slow corner, global-route estimates, built tree"
puts $report [format "%-36s %10s" group "slack (ps)"]
set turn_inputs  [get_pins -of_objects $turns -filter "direction == input"]
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
foreach {group option objects} [list \
    "out of the slices"            -from $slices \
    "into the slices"              -to   $slice_inputs \
    "into the corner-turn SRAMs"   -to   $turn_inputs \
    "out of the corner-turn SRAMs" -from $turns \
    "from tile_ready"              -from [get_ports tile_ready]] {
  set path [lindex [find_timing_paths -path_delay max -corner slow $option $objects -group_path_count 1] 0]
  if {$path eq ""} {
    error "no path in group $group"
  }
  puts $report [format "%-36s %10.1f" $group [get_property $path slack]]
}
close $report

report_checks -path_delay max -corner slow -to $turn_inputs \
  -group_path_count 2 -digits 1 -fields {slew cap fanout} > $::env(STAGE_OUT)_turns.rpt
report_checks -path_delay max -corner slow -from [get_ports tile_ready] \
  -group_path_count 2 -digits 1 -fields {slew cap fanout} > $::env(STAGE_OUT)_tile_ready.rpt
