# ============================================================================
# rf.mk - layout tool options of the register-file derivative
# ============================================================================

# The register files have no layout in the kit either, and their name is
# outside the SRAMs' pattern.
$(RF_SLICE_DIR)/%: private GDS_ARGS = -allow_empty {fake.*}
$(RF_TOP_DIR)/%:   private GDS_ARGS = -allow_empty {fake.*}
