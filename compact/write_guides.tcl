# ============================================================================
# write_guides.tcl - route guides of a globally routed level
# ============================================================================

read_db $::env(STAGE_IN)
write_guides $::env(STAGE_OUT).guide
