# =============================================================================
# tobago_ctn_rf.toml - sign-off configuration of the register-file top level
# =============================================================================

include = ["signoff/tobago_ctn_rf.limits.toml", "signoff/tobago_ctn_rf.sources.toml", "signoff/tobago_ctn_rf.common.toml"]
design  = "build/rf/src/design.json"

# axi_clk is divided from core_clk by the chip's clock controller, and every
# axi_clk edge coincides with a core_clk edge.
related_clocks = [["core_clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The slice's views are the derivative's own, named by path. The other sets
# share the cell name and are never loaded beside it.
[files]
synth = "build/tobago_ctn_rf/synth.v"
def   = "build/tobago_ctn_rf/final.def"
gds   = "build/tobago_ctn_rf/final.gds"

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name   = "ctn_slice"
lef    = "build/ctn_slice_rf/views/ctn_slice.lef"
gds    = "build/ctn_slice_rf/final.gds"
lib    = { slow = "build/ctn_slice_rf/views/ctn_slice_slow.lib", fast = "build/ctn_slice_rf/views/ctn_slice_fast.lib", typical = "build/ctn_slice_rf/views/ctn_slice_typical.lib" }
report = "build/signoff/ctn_slice_rf/report.json"
