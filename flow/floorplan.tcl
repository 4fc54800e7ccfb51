# ============================================================================
# floorplan.tcl - outline, rows and tracks
# ============================================================================

source flow/common.tcl

# Die and core are one rectangle: the pins sit on the die edge and the
# level above abuts its own grid to this one.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site      asap7sc7p5t

source $kit/openRoad/make_tracks.tcl

source flow/save.tcl
