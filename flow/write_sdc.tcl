# ============================================================================
# write_sdc.tcl - plain SDC of one mode for hand-off
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

write_sdc $stage_out.sdc
