# =============================================================================
# ctn_slice_compact.toml - sign-off configuration of the compact slice
# =============================================================================

include = ["signoff/ctn_slice_compact.limits.toml", "signoff/ctn_slice_compact.sources.toml", "signoff/ctn_slice.common.toml"]
design  = "build/eco/src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice_compact/synth.v"
def   = "build/ctn_slice_compact/final.def"
gds   = "build/ctn_slice_compact/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Slice bench
# -----------------------------------------------------------------------------
# The patched bench reads the vectors that the patched model wrote.
[[extra_bench]]
top      = "ctn_slice_tb"
files    = ["build/eco/src/tb/ctn_slice_tb.sv"]
plusargs = ["+test=access", "+test=running", "+test=reset", "+test=vectors"]
defines  = ['CASES_DIR="build/eco/src/tests/cases"']
