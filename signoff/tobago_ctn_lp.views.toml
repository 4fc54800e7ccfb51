# =============================================================================
# tobago_ctn_lp.views.toml - views and benches of the top with gated macros
# =============================================================================

design  = "build/lp/src/design.json"

# axi_clk is divided from core_clk by the chip's clock controller, and every
# axi_clk edge coincides with a core_clk edge.
related_clocks = [["core_clk", "axi_clk"]]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/tobago_ctn_lp/synth.v"
def   = "build/tobago_ctn_lp/final.def"
gds   = "build/tobago_ctn_lp/final.gds"

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Macro clock watch
# -----------------------------------------------------------------------------
# The top bench with every macro's clock edges counted against its accesses
[[extra_bench]]
top      = "tobago_ctn_tb"
files    = ["build/lp/src/tb/tobago_ctn_tb.sv", "tb/macro_clock_watch.sv"]
plusargs = ["+test=workload", "+test=stats", "+test=resets", "+test=framing", "+test=gaps"]
defines  = ['CASES_DIR="build/lp/src/tests/cases"']
