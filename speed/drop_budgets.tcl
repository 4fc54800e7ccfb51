# ============================================================================
# drop_budgets.tcl - loads of the speed grade's drop estimate
# ============================================================================

# Each slice at its own sign-off's power at 0.8 ns, its banks included, and
# each corner-turn SRAM at the specification's 13.34 mW
set drop_macro_power {
  ctn_slice        0.0651
  fakeram7_256x256 0.01334
}

# The top's own cells: release 1.0's 3.7 mW, scaled to 1.25 GHz
set drop_cell_power 0.0041
