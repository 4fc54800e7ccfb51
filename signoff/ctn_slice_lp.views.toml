# =============================================================================
# ctn_slice_lp.views.toml - views and benches of the slice with gated banks
# =============================================================================

design  = "build/lp/src/designs/ctn_slice.json"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
[files]
synth = "build/ctn_slice_lp/synth.v"
def   = "build/ctn_slice_lp/final.def"
gds   = "build/ctn_slice_lp/final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Slice bench
# -----------------------------------------------------------------------------
# The patched bench reads the vectors that the patched model wrote.
[[extra_bench]]
top      = "ctn_slice_tb"
files    = ["build/lp/src/tb/ctn_slice_tb.sv"]
plusargs = ["+test=access", "+test=running", "+test=reset", "+test=vectors"]
defines  = ['CASES_DIR="build/lp/src/tests/cases"']

# The top bench around the slice, with every macro's clock edges counted
# against its accesses
[[extra_bench]]
top      = "tobago_ctn_tb"
files    = ["build/lp/src/rtl/sram_256x256.sv", "build/lp/src/rtl/reset_sync.sv", "build/lp/src/rtl/reset_bypass.sv",
            "build/lp/src/rtl/ctn_input.sv", "build/lp/src/rtl/ctn_fanout.sv", "build/lp/src/rtl/ctn_pack.sv",
            "build/lp/src/rtl/corner_turn.sv", "build/lp/src/rtl/tile_reader.sv", "build/lp/src/rtl/axil_slave.sv",
            "build/lp/src/rtl/ctn_regs.sv", "build/lp/src/rtl/tobago_ctn.sv", "build/lp/src/tb/models/fakeram7_256x256.v",
            "build/lp/src/tb/tobago_ctn_tb.sv", "tb/macro_clock_watch.sv"]
plusargs = ["+test=workload", "+test=stats", "+test=resets", "+test=framing", "+test=gaps"]
defines  = ['CASES_DIR="build/lp/src/tests/cases"']
