# ============================================================================
# global_route_blocked.tcl - repaired slice with a wall across its logic
# ============================================================================

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Every signal layer closed over a band 1 um wide across the lanes, so that
# the nets between the two halves find no track.
foreach layer {M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 80000 1000 81000 32000
}

write_db $::env(STAGE_OUT).odb
