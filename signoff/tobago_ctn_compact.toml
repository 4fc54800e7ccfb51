# =============================================================================
# tobago_ctn_compact.toml - sign-off configuration of the compact top level
# =============================================================================

include = ["signoff/tobago_ctn_compact.limits.toml", "signoff/tobago_ctn_compact.sources.toml", "signoff/tobago_ctn.common.toml"]
design  = "build/eco/src/design.json"

# axi_clk is divided from core_clk by the chip's clock controller, and every
# axi_clk edge coincides with a core_clk edge.
related_clocks = [["core_clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The slice's views are the compact set's own, named by path. Release 1.0's
# set shares the cell name and is never loaded beside it.
[files]
synth = "build/tobago_ctn_compact/synth.v"
def   = "build/tobago_ctn_compact/final.def"
gds   = "build/tobago_ctn_compact/final.gds"

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name   = "ctn_slice"
lef    = "build/ctn_slice_compact/views/ctn_slice.lef"
gds    = "build/ctn_slice_compact/final.gds"
lib    = { slow = "build/ctn_slice_compact/views/ctn_slice_slow.lib", fast = "build/ctn_slice_compact/views/ctn_slice_fast.lib", typical = "build/ctn_slice_compact/views/ctn_slice_typical.lib" }
report = "build/signoff/ctn_slice_compact/report.json"
