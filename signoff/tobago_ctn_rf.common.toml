# =============================================================================
# tobago_ctn_rf.common.toml - modes, budgets and checks of the register-file top
# =============================================================================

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
