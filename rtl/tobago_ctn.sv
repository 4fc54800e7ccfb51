// ============================================================================
// tobago_ctn.sv - corner turn and bandpass normalizer, top level
// ============================================================================

module tobago_ctn
  import ctn_pkg::*;
(
  // Clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       axi_aclk,
  input  logic                       axi_aresetn,

  // Detector input
  input  logic                       det_valid,
  output logic                       det_ready,
  input  logic [DET_BITS-1:0]        det_data,
  input  logic                       det_sof,

  // Tile output
  output logic                       tile_valid,
  input  logic                       tile_ready,
  output logic [TILE_BITS-1:0]       tile_data,
  output logic                       tile_last,

  // AXI4-Lite control
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]   s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]   s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // Test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
