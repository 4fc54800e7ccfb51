# =============================================================================
# ctn_slice_rf.toml - sign-off configuration of the register-file slice
# =============================================================================

include = ["signoff/ctn_slice_rf.limits.toml", "signoff/ctn_slice_rf.sources.toml", "signoff/ctn_slice_rf.common.toml"]
design  = "build/rf/src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice_rf/synth.v"
def   = "build/ctn_slice_rf/final.def"
gds   = "build/ctn_slice_rf/final.gds"

# The kit's model of the register file has one port and ORs each write into
# the old word, so the bench uses the project's model of both ports.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Slice benches
# -----------------------------------------------------------------------------
# The patched bench reads the vectors that the patched model wrote.
[[extra_bench]]
top      = "ctn_slice_tb"
files    = ["build/rf/src/tb/ctn_slice_tb.sv"]
plusargs = ["+test=access", "+test=running", "+test=reset", "+test=vectors"]
defines  = ['CASES_DIR="build/rf/src/tests/cases"']

# The derivative's own bench drives every register file through the access
# port and the lanes.
[[extra_bench]]
top      = "ctn_slice_rf_tb"
files    = ["tb/ctn_slice_rf_tb.sv"]
plusargs = ["+test=files", "+test=back_to_back", "+test=lanes"]
