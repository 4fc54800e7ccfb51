# =============================================================================
# ctn_slice.toml - sign-off configuration of the slice
# =============================================================================

include = ["signoff/ctn_slice.limits.toml", "signoff/ctn_slice.sources.toml", "signoff/ctn_slice.common.toml"]
design  = "designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice/synth.v"
def   = "build/ctn_slice/final.def"
gds   = "build/ctn_slice/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Slice bench
# -----------------------------------------------------------------------------
[[extra_bench]]
top      = "ctn_slice_tb"
files    = ["tb/ctn_slice_tb.sv"]
plusargs = ["+test=access", "+test=running", "+test=reset", "+test=vectors"]
