# ============================================================================
# check_congestion.tcl - overflow check on a given congestion report
# ============================================================================

source flow/congestion.tcl
check_congestion $::env(REPORT)
