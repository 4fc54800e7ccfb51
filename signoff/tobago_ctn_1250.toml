# =============================================================================
# tobago_ctn_1250.toml - sign-off configuration of the top at 1.25 GHz
# =============================================================================

include = ["signoff/tobago_ctn_1250.limits.toml", "signoff/tobago_ctn_1250.sources.toml", "signoff/tobago_ctn_1250.common.toml"]
design  = "build/speed/src/design.json"

# axi_clk is divided from core_clk by the chip's clock controller, and every
# axi_clk edge coincides with a core_clk edge.
related_clocks = [["core_clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The slice's views are the speed grade's own, named by path. The other sets
# share the cell name and are never loaded beside it.
[files]
synth = "build/tobago_ctn_1250/synth.v"
def   = "build/tobago_ctn_1250/final.def"
gds   = "build/tobago_ctn_1250/final.gds"

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name   = "ctn_slice"
lef    = "build/ctn_slice_1250/views/ctn_slice.lef"
gds    = "build/ctn_slice_1250/final.gds"
lib    = { slow = "build/ctn_slice_1250/views/ctn_slice_slow.lib", fast = "build/ctn_slice_1250/views/ctn_slice_fast.lib", typical = "build/ctn_slice_1250/views/ctn_slice_typical.lib" }
report = "build/signoff/ctn_slice_1250/report.json"
