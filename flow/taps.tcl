# ============================================================================
# taps.tcl - rows cut round the macros, well taps and end caps
# ============================================================================

source flow/common.tcl

# Row pieces narrower than row_min_width would get no tap, so they go.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $row_min_width

source flow/save.tcl
