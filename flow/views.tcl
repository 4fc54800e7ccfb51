# ============================================================================
# views.tcl - abstract and timing view of a placed block, one corner
# ============================================================================

source flow/common.tcl

set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
}
write_timing_model -corner $corners -library_name ${top}_$corners $build_dir/views/${top}_$corners.lib
