# =============================================================================
# tobago_ctn_lp_run.toml - whole-run power of the top with gated macros
# =============================================================================

include = ["signoff/tobago_ctn.limits.toml", "signoff/tobago_ctn.sources.toml", "signoff/tobago_ctn.common.toml", "signoff/tobago_ctn_lp.views.toml"]

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
# Each slice counts with its own whole run's power.
[[macro]]
name   = "ctn_slice"
lef    = "build/ctn_slice_lp/views/ctn_slice.lef"
gds    = "build/ctn_slice_lp/final.gds"
lib    = { slow = "build/ctn_slice_lp/views/ctn_slice_slow.lib", fast = "build/ctn_slice_lp/views/ctn_slice_fast.lib", typical = "build/ctn_slice_lp/views/ctn_slice_typical.lib" }
report = "build/signoff/ctn_slice_lp_run/report.json"
