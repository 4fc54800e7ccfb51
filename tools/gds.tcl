# ============================================================================
# gds.tcl - laypnr stream of the final layout with its cells
# ============================================================================

source flow/common.tcl

write_gds \
  -tech  $kit/KLayout/asap7.lyt \
  -cells $::env(GDS_CELLS) \
  {*}$::env(GDS_ARGS) \
  $stage_out.gds
