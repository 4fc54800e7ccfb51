# =============================================================================
# ctn_slice_lp.views.toml - views and benches of the slice with gated banks
# =============================================================================

design  = "build/lp/src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice_lp/synth.v"
def   = "build/ctn_slice_lp/final.def"
gds   = "build/ctn_slice_lp/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Slice bench
# -----------------------------------------------------------------------------
# The patched bench reads the vectors that the patched model wrote.
[[extra_bench]]
top      = "ctn_slice_tb"
files    = ["build/lp/src/tb/ctn_slice_tb.sv"]
plusargs = ["+test=access", "+test=running", "+test=reset", "+test=vectors"]
defines  = ['CASES_DIR="build/lp/src/tests/cases"']
