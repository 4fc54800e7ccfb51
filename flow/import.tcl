# ============================================================================
# import.tcl - DEF of a Python stage into a database
# ============================================================================

source flow/common.tcl
source flow/supplies.tcl
source flow/save.tcl
