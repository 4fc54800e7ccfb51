// ============================================================================
// ctn_slice.sv - two-lane statistics and normalizer slice
// ============================================================================

module ctn_slice
  import ctn_pkg::*;
(
  // Clock and reset
  input  logic                          clk,
  input  logic                          rst_n,

  // Lane input
  input  logic                          in_valid,
  input  logic [LANES*POWER_BITS-1:0]   in_power,
  input  logic [ENTRY_INDEX_BITS-1:0]   in_entry,

  // Lane output
  output logic                          out_valid,
  output logic [LANES*CODE_BITS-1:0]    out_code,
  output logic [LANES-1:0]              out_clip,

  // Configuration
  input  logic                          cfg_run,
  input  logic [SHIFT_BITS-1:0]         cfg_shift,
  input  logic [CLIP_BITS-1:0]          cfg_clip,

  // Statistics access
  input  logic                          st_req,
  input  logic                          st_write,
  input  logic [ST_ADDR_BITS-1:0]       st_addr,
  input  logic [ENTRY_BITS-1:0]         st_wdata,
  output logic [ENTRY_BITS-1:0]         st_rdata,
  output logic                          st_done,

  // Test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  output logic [SLICE_CHAINS-1:0]       scan_out
);

endmodule
