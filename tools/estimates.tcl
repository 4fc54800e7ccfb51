# ============================================================================
# estimates.tcl - laypnr wire estimates from the extraction rules
# ============================================================================

# Without the rules the clock trunks were priced 78 ps slower than they
# extract, and the axi_clk delay chain then ended 52 ps late.
set_extraction_rules_file $kit/rcx_patterns.rules
