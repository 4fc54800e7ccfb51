# =============================================================================
# ctn_slice_lp_base.toml - release 1.4's slice measured in the power window
# =============================================================================

include = ["signoff/ctn_slice.limits.toml", "signoff/ctn_slice.sources.toml", "signoff/ctn_slice.common.toml"]
design  = "build/lp/base_src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Release 1.4's layout, with the hold's sources and the window's bench
[files]
synth = "build/ctn_slice_metal/synth.v"
def   = "build/ctn_slice_metal/final.def"
gds   = "build/ctn_slice_metal/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Power window
# -----------------------------------------------------------------------------
# Whole blocks 1 and 2 of the workload, as the release is measured
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"
