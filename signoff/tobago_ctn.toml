# =============================================================================
# tobago_ctn.toml - sign-off configuration of the top level
# =============================================================================

include = ["signoff/tobago_ctn.limits.toml", "signoff/tobago_ctn.sources.toml", "signoff/tobago_ctn.common.toml"]
design  = "design.json"

# axi_clk is divided from core_clk by the chip's clock controller, and every
# axi_clk edge coincides with a core_clk edge.
related_clocks = [["core_clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/tobago_ctn/synth.v"
def   = "build/tobago_ctn/final.def"
gds   = "build/tobago_ctn/final.gds"

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "ctn_slice"
lef  = "build/ctn_slice/views/ctn_slice.lef"
gds  = "build/ctn_slice/final.gds"
lib  = { slow = "build/ctn_slice/views/ctn_slice_slow.lib", fast = "build/ctn_slice/views/ctn_slice_fast.lib", typical = "build/ctn_slice/views/ctn_slice_typical.lib" }
