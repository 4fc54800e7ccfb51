# ============================================================================
# report_timing.tcl - placed timing at the slow and fast corners
# ============================================================================

source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_hold_fast.txt
report_checks -path_delay max -corner slow -group_path_count 50 -format end > $reports/place_setup_ends.txt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set cells 0
set by_vt {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr by_vt $vt
  }
}
# Die and core are one rectangle at both levels.
set die [[ord::get_db_block] getDieArea]
set core_area [expr {[$die dx] * [$die dy] / 1e6}]

set figures [open $reports/place_figures.txt w]
puts $figures [format "%-22s %s" level $level]
puts $figures [format "%-22s %d" cells $cells]
foreach vt {R L SL} {
  puts $figures [format "%-22s %.3f" share_$vt [expr {double([dict get $by_vt $vt]) / $cells}]]
}
puts $figures [format "%-22s %.1f" cell_area_um2 $cell_area]
puts $figures [format "%-22s %.1f" macro_area_um2 $macro_area]
puts $figures [format "%-22s %.1f" core_area_um2 $core_area]
puts $figures [format "%-22s %.3f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
puts $figures [format "%-22s %.1f" setup_wns_slow_ps [worst_slack -corner slow -max]]
puts $figures [format "%-22s %.1f" setup_tns_slow_ps [total_negative_slack -corner slow -max]]
puts $figures [format "%-22s %.1f" hold_wns_fast_ps [worst_slack -corner fast -min]]
puts $figures [format "%-22s %.1f" hold_tns_fast_ps [total_negative_slack -corner fast -min]]
close $figures
