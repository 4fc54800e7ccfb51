# ============================================================================
# final.tcl - final database, DEF, netlist and extracted wires
# ============================================================================

set clock_tree_built 1
source flow/common.tcl

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_verilog $stage_out.v
source flow/save.tcl

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $stage_out.spef
