# =============================================================================
# ctn_slice_eco.toml - sign-off configuration of the slice after the late change
# =============================================================================

include = ["signoff/ctn_slice.limits.toml", "signoff/ctn_slice.sources.toml", "signoff/ctn_slice.common.toml"]
design  = "build/eco/src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice_eco/synth.v"
def   = "build/ctn_slice_eco/final.def"
gds   = "build/ctn_slice_eco/final.gds"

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

# -----------------------------------------------------------------------------
# Closed database
# -----------------------------------------------------------------------------
# The edit adds cells in the lanes and takes spare gates into use. Every
# closed cell keeps its name and place.
[frozen]
start  = "build/ctn_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# -----------------------------------------------------------------------------
# Goals of the late change
# -----------------------------------------------------------------------------
# Thirteen new cells a lane: eight AND gates and a buffer or inverter at the
# code register, and the clip flag's four scan flops. Each lane reroutes
# about forty nets: the edit's own (code, flag, write enable), the flag
# flops' clock leaf, scan enable and the two chain nets where they are
# stitched in, and the neighbours that the router moves. The plan with the
# flags on the spare plain flops rerouted 62.
[[goal]]
figure = "cells_added"
max    = 26

[[goal]]
figure = "nets_rerouted"
max    = 80
