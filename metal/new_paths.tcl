# ============================================================================
# new_paths.tcl - routed slack of the hold's paths at one corner
# ============================================================================

set clock_tree_built 1
source flow/common.tcl
source metal/paths.tcl

read_spef $::env(PATHS_SPEF)
file delete $::env(PATHS_OUT)
metal_paths $::env(PATHS_OUT) routed
