# =============================================================================
# tobago_ctn.toml - sign-off configuration of the top level
# =============================================================================

include = ["signoff/tobago_ctn.limits.toml", "signoff/tobago_ctn.sources.toml"]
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

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tobago_ctn.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tobago_ctn.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through their
# synchronizers. In shift they bypass them as timed inputs.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2", "u_core_reset_sync.u_stage3"]
modes  = ["func"]
reason = "core reset, three-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["axi_aresetn"]
to     = ["u_axi_reset_sync.u_stage1", "u_axi_reset_sync.u_stage2", "u_axi_reset_sync.u_stage3"]
modes  = ["func"]
reason = "AXI reset, three-stage synchronizer on axi_clk"

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# In func the chain ports carry no data and scan_en and test_mode are held
# by case analysis, so a nominal 100 ps stands in.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.1]
