# =============================================================================
# tobago_ctn_lp_base.toml - release 1.4's top measured in the power window
# =============================================================================

include = ["signoff/tobago_ctn.limits.toml", "signoff/tobago_ctn.sources.toml", "signoff/tobago_ctn.common.toml"]
design  = "build/lp/base_src/design.json"

# axi_clk is divided from core_clk by the chip's clock controller, and every
# axi_clk edge coincides with a core_clk edge.
related_clocks = [["core_clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Release 1.4's layouts, with the hold's sources and the window's bench. The
# slice counts with its own run's power in the same window.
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
report = "build/signoff/ctn_slice_lp_base/report.json"

# -----------------------------------------------------------------------------
# Power window
# -----------------------------------------------------------------------------
# Whole blocks 1 and 2 of the workload, as the release is measured
[power]
from_ns = "window_start_ns"
to_ns   = "window_end_ns"
