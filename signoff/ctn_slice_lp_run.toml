# =============================================================================
# ctn_slice_lp_run.toml - whole-run power of the slice with gated banks
# =============================================================================

include = ["signoff/ctn_slice.limits.toml", "signoff/ctn_slice.sources.toml", "signoff/ctn_slice.common.toml", "signoff/ctn_slice_lp.views.toml"]
