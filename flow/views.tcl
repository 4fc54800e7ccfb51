# ============================================================================
# views.tcl - abstract and timing view of a routed block, one corner
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

read_spef $build_dir/final.spef

# ABSTRACT_ARGS keeps the true shapes along the edge, so that the level
# above reaches the pins, and closes the rest of each layer. The make recipe
# then takes the pins' metal out of the obstructions.
if {$corners eq "slow"} {
  write_abstract_lef {*}$::env(ABSTRACT_ARGS) $build_dir/views/${top}_abstract.lef
}
write_timing_model -corner $corners -library_name ${top}_$corners $build_dir/views/${top}_$corners.lib
