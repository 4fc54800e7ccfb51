# ============================================================================
# report_final.tcl - routed timing, clocks and wires at one corner
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

read_spef $build_dir/final.spef

set reports $build_dir/reports
set corner  $corners

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_hold_$corner.txt
report_clock_skew -digits 1 > $reports/final_skew_$corner.txt
report_clock_latency -digits 1 >> $reports/final_skew_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits_$corner.txt

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Latency and slew at every register's clock pin by clock, with macros and
# blocks apart and clock gates left out.
set block [ord::get_db_block]
set clock_figures {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set sample [list [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend macros $sample
    } else {
      lappend registers $sample
    }
  }
  foreach {kind samples} [list register $registers macro $macros] {
    if {![llength $samples]} continue
    set latencies [lmap sample $samples {lindex $sample 0}]
    set slews [lmap sample $samples {lindex $sample 1}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend clock_figures \
      ${kind}_latency_min_${name}_${corner}_ps  [tcl::mathfunc::min {*}$latencies] \
      ${kind}_latency_mean_${name}_${corner}_ps $mean \
      ${kind}_latency_max_${name}_${corner}_ps  [tcl::mathfunc::max {*}$latencies] \
      ${kind}_slew_max_${name}_${corner}_ps     [tcl::mathfunc::max {*}$slews]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# Each marker of the last route takes a type line, a source line and a box
# line. Any other line is unread, which stops the report.
set handle [open $reports/route_drc.rpt]
set markers 0
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  } elseif {![regexp {^\s*(srcs:.*|bbox = .*|)$} $line]} {
    error "unread line in $reports/route_drc.rpt: $line"
  }
}
close $handle

with_output_to_variable wires {report_wire_length -summary}

set figures [open $reports/final_figures_$corner.txt w]
puts $figures [format "%-40s %s" level $level]
puts $figures [format "%-40s %s" corner $corner]
puts $figures [format "%-40s %.1f" cell_area_um2 $cell_area]
puts $figures [format "%-40s %.1f" setup_wns_${corner}_ps [worst_slack -max]]
puts $figures [format "%-40s %.1f" setup_tns_${corner}_ps [total_negative_slack -max]]
puts $figures [format "%-40s %.1f" hold_wns_${corner}_ps [worst_slack -min]]
puts $figures [format "%-40s %.1f" hold_tns_${corner}_ps [total_negative_slack -min]]
foreach {figure value} $clock_figures {
  puts $figures [format "%-40s %.1f" $figure $value]
}
puts $figures [format "%-40s %d" router_markers $markers]
close $figures

puts $wires
