# =============================================================================
# ctn_slice_1250.toml - sign-off configuration of the slice at 1.25 GHz
# =============================================================================

include = ["signoff/ctn_slice_1250.limits.toml", "signoff/ctn_slice_1250.sources.toml", "signoff/ctn_slice_1250.common.toml"]
design  = "build/speed/src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice_1250/synth.v"
def   = "build/ctn_slice_1250/final.def"
gds   = "build/ctn_slice_1250/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Slice bench
# -----------------------------------------------------------------------------
# The patched bench reads the vectors that the patched model wrote.
[[extra_bench]]
top      = "ctn_slice_tb"
files    = ["build/speed/src/tb/ctn_slice_tb.sv"]
plusargs = ["+test=access", "+test=running", "+test=reset", "+test=vectors"]
defines  = ['CASES_DIR="build/speed/src/tests/cases"']
