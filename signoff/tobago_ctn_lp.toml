# =============================================================================
# tobago_ctn_lp.toml - sign-off configuration of the top with gated macros
# =============================================================================

include = ["signoff/tobago_ctn.limits.toml", "signoff/tobago_ctn.sources.toml", "signoff/tobago_ctn.common.toml", "signoff/tobago_ctn_lp.views.toml"]

# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
# Each slice counts with its own run's power, in the same window.
[[macro]]
name   = "ctn_slice"
lef    = "build/ctn_slice_lp/views/ctn_slice.lef"
gds    = "build/ctn_slice_lp/final.gds"
lib    = { slow = "build/ctn_slice_lp/views/ctn_slice_slow.lib", fast = "build/ctn_slice_lp/views/ctn_slice_fast.lib", typical = "build/ctn_slice_lp/views/ctn_slice_typical.lib" }
report = "build/signoff/ctn_slice_lp/report.json"

# -----------------------------------------------------------------------------
# Power window
# -----------------------------------------------------------------------------
# Whole blocks 1 and 2 of the workload, in steady streaming
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"
