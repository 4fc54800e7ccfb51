# =============================================================================
# ctn_slice_lp.toml - sign-off configuration of the slice with gated banks
# =============================================================================

include = ["signoff/ctn_slice.limits.toml", "signoff/ctn_slice.sources.toml", "signoff/ctn_slice.common.toml", "signoff/ctn_slice_lp.views.toml"]

# -----------------------------------------------------------------------------
# Power window
# -----------------------------------------------------------------------------
# Whole blocks 1 and 2 of the workload, in steady streaming
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"
