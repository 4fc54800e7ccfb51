# =============================================================================
# ctn_slice_metal.toml - sign-off configuration of the slice with the hold
# =============================================================================

include = ["signoff/ctn_slice.limits.toml", "signoff/ctn_slice.sources.toml", "signoff/ctn_slice.common.toml"]
design  = "build/metal/src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice_metal/synth.v"
def   = "build/ctn_slice_metal/final.def"
gds   = "build/ctn_slice_metal/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Slice bench
# -----------------------------------------------------------------------------
# The patched bench reads the vectors that the patched model wrote.
[[extra_bench]]
top      = "ctn_slice_tb"
files    = ["build/metal/src/tb/ctn_slice_tb.sv"]
plusargs = ["+test=access", "+test=running", "+test=reset", "+test=vectors"]
defines  = ['CASES_DIR="build/metal/src/tests/cases"']

# -----------------------------------------------------------------------------
# Closed database
# -----------------------------------------------------------------------------
# Only wires and vias change. Every cell, tap, tie and filler keeps its
# master, name, place and orientation.
[frozen]
start  = "build/ctn_slice_eco/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the hold is wired from spare gates that release 1.0 already places"

# -----------------------------------------------------------------------------
# Goals of the hold
# -----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
