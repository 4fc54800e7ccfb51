# ============================================================================
# clock_tree.tcl - balanced clock tree and legal placement
# ============================================================================

source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer

estimate_parasitics -placement

set_dont_touch [get_cells -quiet {spare_gate_* spare_tie_*}]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# TREE_ARGS bounds the skew. Every register, gate and macro of a clock is
# balanced, since the port budgets count from the registers' mean arrival.
clock_tree_synthesis {*}$::env(TREE_ARGS)

# A gated net that the builder left without a buffer gets one, so that its
# registers' edges keep the slew of the rest.
set gate_buffers 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set masters [lmap load $loads {get_property [get_cells -of_objects $load] ref_name}]
  if {[llength $loads] && ![llength [lsearch -all -glob $masters BUF*]]} {
    insert_buffer -buffer_cell $clock_gate_buffer -net $net \
      -buffer_name clkbuf_gate_$gate_buffers -net_name clknet_gate_$gate_buffers
    incr gate_buffers
  }
}
puts "gated nets buffered after the tree: $gate_buffers"

# ----------------------------------------------------------------------------
# Clock families
# ----------------------------------------------------------------------------
# The builder balances each clock alone. Where a family's paths cross, the
# earlier clock gets a chain of buffers at its root for as long as one more
# link brings its registers' mean arrival nearer to the later one's.
proc register_mean {clock} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

foreach {clock reference} $clock_balance {
  set root [get_nets -of_objects [get_property [get_clocks $clock] sources]]
  set target [register_mean $reference]
  set gap [expr {$target - [register_mean $clock]}]
  set link_delay 0.0
  set links 0
  while {$gap > $link_delay / 2} {
    set link [insert_buffer -buffer_cell $clock_delay_buffer -net $root \
      -buffer_name clkdelay_${clock}_$links -net_name clkdelay_${clock}_$links]
    set_dont_touch $link
    estimate_parasitics -placement
    set left [expr {$target - [register_mean $clock]}]
    set link_delay [expr {$gap - $left}]
    if {$link_delay <= 0} {
      error "a delay buffer at the root of $clock moved its registers by $link_delay ps"
    }
    set gap $left
    incr links
  }
  puts [format "%s: %d delay buffers, mean arrival %.1f ps against %.1f ps of %s" \
    $clock $links [register_mean $clock] $target $reference]
}

report_cts -out_file $build_dir/reports/clock_tree.txt

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

source flow/supplies.tcl
source flow/save.tcl
