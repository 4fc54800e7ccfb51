# ============================================================================
# drop_budgets_release.tcl - loads of release 1.0 for the same estimate
# ============================================================================

# Release 1.0 at 1.125 GHz, to set the estimate beside its sign-off figure
set drop_macro_power {
  ctn_slice        0.0588
  fakeram7_256x256 0.012
}
set drop_cell_power 0.0037
