# =============================================================================
# tobago_ctn_metal.toml - sign-off configuration of the top with the hold
# =============================================================================

include = ["signoff/tobago_ctn.limits.toml", "signoff/tobago_ctn.sources.toml", "signoff/tobago_ctn.common.toml"]
design  = "build/metal/src/design.json"

# axi_clk is divided from core_clk by the chip's clock controller, and every
# axi_clk edge coincides with a core_clk edge.
related_clocks = [["core_clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The top's RTL is not changed, so its synthesized netlist is the frozen one.
[files]
synth = "build/tobago_ctn/synth.v"
def   = "build/tobago_ctn_metal/final.def"
gds   = "build/tobago_ctn_metal/final.gds"

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name   = "ctn_slice"
lef    = "build/ctn_slice_metal/views/ctn_slice.lef"
gds    = "build/ctn_slice_metal/final.gds"
lib    = { slow = "build/ctn_slice_metal/views/ctn_slice_slow.lib", fast = "build/ctn_slice_metal/views/ctn_slice_fast.lib", typical = "build/ctn_slice_metal/views/ctn_slice_typical.lib" }
report = "build/signoff/ctn_slice_metal/report.json"

# -----------------------------------------------------------------------------
# Closed database
# -----------------------------------------------------------------------------
# The top takes the new slice and keeps every cell, wire and pin of its own.
[frozen]
start  = "build/tobago_ctn_eco/final.def"
keep   = ["base_layers", "netlist", "placement", "ports", "pins", "pin_order", "outline"]
reason = "the hold is made inside the slice, whose outline, pins and abstract stay"

# -----------------------------------------------------------------------------
# Goals of the hold
# -----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
