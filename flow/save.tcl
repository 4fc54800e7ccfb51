# ============================================================================
# save.tcl - database and DEF at the end of a stage
# ============================================================================

write_db  $stage_out.odb
write_def $stage_out.def
