# ============================================================================
# port_skew.tcl - port registers' clock arrival against their mean
# ============================================================================

set clock_tree_built 1
source flow/common.tcl
read_spef [file rootname $stage_in].spef

set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]

# Registers that take a port or drive one, on core_clk
set registers {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set inputs [lsearch -all -inline -not -exact $inputs axi_aclk]
foreach {option objects side} [list -from [get_ports $inputs] endpoint -to [all_outputs] startpoint] {
  foreach path [find_timing_paths -path_delay max $option $objects -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path $side]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {$clock_pin eq ""} continue
    if {[get_name [get_property $path [expr {$side eq "endpoint" ? "endpoint_clock" : "startpoint_clock"}]]] ne "core_clk"} continue
    dict set registers [get_full_name $clock_pin] 1
  }
}
set arrivals {}
foreach pin [dict keys $registers] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
  lappend arrivals [list $pin $arrival]
}
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
set worst [lindex [lsort -real -decreasing -index 1 [lmap item $arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean)}]}]] 0]
set over [llength [lsearch -all -inline -real -index 1 [lmap item $arrivals {list [lindex $item 0] [expr {abs([lindex $item 1] - $mean) > 0.05 * $period}]}] 1]]

set report [open $stage_out.txt w]
puts $report [format "port registers %d, mean arrival %.1f ps, worst %s %.1f ps from it, limit %.1f ps, %d over" \
  [llength $arrivals] $mean [lindex $worst 0] [lindex $worst 1] [expr {0.05 * $period}] $over]
close $report
