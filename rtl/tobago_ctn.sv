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

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each synchronizer output passes two ordinary flops, so that assertion is
  // clocked as well as release. In test mode the ports bypass both.
  logic       core_sync_n;
  logic [1:0] core_reset_stage;
  logic       core_rst_n;
  logic       axi_sync_n;
  logic [1:0] axi_reset_stage;
  logic       axi_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage <= {core_reset_stage[0], core_sync_n};
  end

  reset_bypass u_core_reset_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_sync_n (core_reset_stage[1]),
    .rst_out_n  (core_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk        (axi_aclk),
    .rst_n      (axi_aresetn),
    .rst_sync_n (axi_sync_n)
  );

  always_ff @(posedge axi_aclk) begin
    axi_reset_stage <= {axi_reset_stage[0], axi_sync_n};
  end

  reset_bypass u_axi_reset_bypass (
    .test_mode  (test_mode),
    .rst_n      (axi_aresetn),
    .rst_sync_n (axi_reset_stage[1]),
    .rst_out_n  (axi_rst_n)
  );

  // One register per slice is placed beside it, and the slice registers the
  // reset once more.
  logic [SLICES-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{core_rst_n}};
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  logic                       request;
  logic                       command_write;
  logic [AXI_ADDR_BITS-1:0]   command_address;
  logic [AXI_DATA_BITS-1:0]   command_data;
  logic [AXI_DATA_BITS/8-1:0] command_strobe;
  logic                       acknowledge;
  logic                       core_free;
  logic                       response_error;
  logic [AXI_DATA_BITS-1:0]   response_data;

  axil_slave u_axil_slave (
    .axi_clk         (axi_aclk),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .core_sync_n     (core_sync_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_strobe  (command_strobe),
    .acknowledge     (acknowledge),
    .core_free       (core_free),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  logic                                  cfg_run;
  logic                                  cfg_run_next;
  logic [SHIFT_BITS-1:0]                 cfg_shift;
  logic [CLIP_BITS-1:0]                  cfg_clip;
  logic                                  input_idle;
  logic                                  frame_error;
  logic                                  sample_word;
  logic [$clog2(LANES_TOTAL+1)-1:0]      clip_count;
  logic                                  tile_sent;
  logic                                  stats_request;
  logic [$clog2(SLICES)-1:0]             stats_slice;
  logic                                  stats_write;
  logic [ST_ADDR_BITS-1:0]               stats_address;
  logic [ENTRY_BITS-1:0]                 stats_wdata;
  logic [SLICES-1:0]                     stats_done;
  logic [SLICES-1:0][ENTRY_BITS-1:0]     stats_rdata;

  ctn_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .command_strobe  (command_strobe),
    .acknowledge     (acknowledge),
    .core_free       (core_free),
    .response_error  (response_error),
    .response_data   (response_data),
    .cfg_run         (cfg_run),
    .cfg_run_next    (cfg_run_next),
    .cfg_shift       (cfg_shift),
    .cfg_clip        (cfg_clip),
    .input_idle      (input_idle),
    .frame_error     (frame_error),
    .sample_word     (sample_word),
    .clip_count      (clip_count),
    .tile_sent       (tile_sent),
    .stats_request   (stats_request),
    .stats_slice     (stats_slice),
    .stats_write     (stats_write),
    .stats_address   (stats_address),
    .stats_wdata     (stats_wdata),
    .stats_done      (stats_done),
    .stats_rdata     (stats_rdata)
  );

  // ==========================================================================
  // Input and fan-out
  // ==========================================================================
  logic [CT_HALVES-1:0][BEAMS-1:0]  beam_flag;
  logic                             lane_valid;
  logic [DET_BITS-1:0]              lane_power;
  logic [ENTRY_INDEX_BITS-1:0]      lane_entry;
  logic                             fill_valid;

  ctn_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .det_valid   (det_valid),
    .det_ready   (det_ready),
    .det_data    (det_data),
    .det_sof     (det_sof),
    .run_next    (cfg_run_next),
    .beam_flag   (beam_flag),
    .frame_error (frame_error),
    .input_idle  (input_idle),
    .lane_valid  (lane_valid),
    .lane_power  (lane_power),
    .lane_entry  (lane_entry),
    .fill_valid  (fill_valid)
  );

  logic [SLICES-1:0]                          slice_valid;
  logic [SLICES-1:0][LANES*POWER_BITS-1:0]    slice_power;
  logic [SLICES-1:0][ENTRY_INDEX_BITS-1:0]    slice_entry;
  logic [SLICES-1:0]                          slice_run;
  logic [SLICES-1:0][SHIFT_BITS-1:0]          slice_shift;
  logic [SLICES-1:0][CLIP_BITS-1:0]           slice_clip_level;
  logic [SLICES-1:0]                          slice_stats_request;
  logic                                       fill_arrival;

  ctn_fanout u_fanout (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .lane_valid          (lane_valid),
    .lane_power          (lane_power),
    .lane_entry          (lane_entry),
    .fill_valid          (fill_valid),
    .cfg_run             (cfg_run),
    .cfg_shift           (cfg_shift),
    .cfg_clip            (cfg_clip),
    .stats_request       (stats_request),
    .stats_slice         (stats_slice),
    .slice_valid         (slice_valid),
    .slice_power         (slice_power),
    .slice_entry         (slice_entry),
    .slice_run           (slice_run),
    .slice_shift         (slice_shift),
    .slice_clip          (slice_clip_level),
    .slice_stats_request (slice_stats_request),
    .fill_arrival        (fill_arrival)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  logic [SLICES-1:0]                          slice_out_valid;
  logic [SLICES-1:0][LANES*CODE_BITS-1:0]     slice_out_code;
  logic [SLICES-1:0][LANES-1:0]               slice_out_clip;

  ctn_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .in_valid  (slice_valid[0]),
    .in_power  (slice_power[0]),
    .in_entry  (slice_entry[0]),
    .out_valid (slice_out_valid[0]),
    .out_code  (slice_out_code[0]),
    .out_clip  (slice_out_clip[0]),
    .cfg_run   (slice_run[0]),
    .cfg_shift (slice_shift[0]),
    .cfg_clip  (slice_clip_level[0]),
    .st_req    (slice_stats_request[0]),
    .st_write  (stats_write),
    .st_addr   (stats_address),
    .st_wdata  (stats_wdata),
    .st_rdata  (stats_rdata[0]),
    .st_done   (stats_done[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out  (scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS])
  );

  ctn_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .in_valid  (slice_valid[1]),
    .in_power  (slice_power[1]),
    .in_entry  (slice_entry[1]),
    .out_valid (slice_out_valid[1]),
    .out_code  (slice_out_code[1]),
    .out_clip  (slice_out_clip[1]),
    .cfg_run   (slice_run[1]),
    .cfg_shift (slice_shift[1]),
    .cfg_clip  (slice_clip_level[1]),
    .st_req    (slice_stats_request[1]),
    .st_write  (stats_write),
    .st_addr   (stats_address),
    .st_wdata  (stats_wdata),
    .st_rdata  (stats_rdata[1]),
    .st_done   (stats_done[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out  (scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS])
  );

  ctn_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .in_valid  (slice_valid[2]),
    .in_power  (slice_power[2]),
    .in_entry  (slice_entry[2]),
    .out_valid (slice_out_valid[2]),
    .out_code  (slice_out_code[2]),
    .out_clip  (slice_out_clip[2]),
    .cfg_run   (slice_run[2]),
    .cfg_shift (slice_shift[2]),
    .cfg_clip  (slice_clip_level[2]),
    .st_req    (slice_stats_request[2]),
    .st_write  (stats_write),
    .st_addr   (stats_address),
    .st_wdata  (stats_wdata),
    .st_rdata  (stats_rdata[2]),
    .st_done   (stats_done[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out  (scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS])
  );

  ctn_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .in_valid  (slice_valid[3]),
    .in_power  (slice_power[3]),
    .in_entry  (slice_entry[3]),
    .out_valid (slice_out_valid[3]),
    .out_code  (slice_out_code[3]),
    .out_clip  (slice_out_clip[3]),
    .cfg_run   (slice_run[3]),
    .cfg_shift (slice_shift[3]),
    .cfg_clip  (slice_clip_level[3]),
    .st_req    (slice_stats_request[3]),
    .st_write  (stats_write),
    .st_addr   (stats_address),
    .st_wdata  (stats_wdata),
    .st_rdata  (stats_rdata[3]),
    .st_done   (stats_done[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out  (scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS])
  );

  // Chains of the top level are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // ==========================================================================
  // Packer and corner turn
  // ==========================================================================
  logic                                                   write_valid;
  logic                                                   write_half;
  logic [$clog2(SAMPLES_PER_BLOCK)-1:0]                   write_sample;
  logic [CT_ROW_BITS-1:0]                                 write_row;
  logic [CT_WIDTH-1:0]                                    write_data;
  logic                                                   read_request;
  logic                                                   read_half;
  logic [CT_ROW_BITS-1:0]                                 read_row;
  logic                                                   read_granted;
  logic [CT_HALVES-1:0][SAMPLES_PER_BLOCK-1:0][CT_WIDTH-1:0] read_data;
  logic                                                   beam_done;
  logic                                                   beam_done_half;
  logic [BEAM_BITS-1:0]                                   beam_done_beam;

  ctn_pack u_pack (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slice_valid  (slice_out_valid),
    .slice_code   (slice_out_code),
    .slice_clip   (slice_out_clip),
    .fill_arrival (fill_arrival),
    .write_valid  (write_valid),
    .write_half   (write_half),
    .write_sample (write_sample),
    .write_row    (write_row),
    .write_data   (write_data),
    .sample_word  (sample_word),
    .clip_count   (clip_count)
  );

  corner_turn u_corner_turn (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .write_valid    (write_valid),
    .write_half     (write_half),
    .write_sample   (write_sample),
    .write_row      (write_row),
    .write_data     (write_data),
    .read_request   (read_request),
    .read_half      (read_half),
    .read_row       (read_row),
    .read_granted   (read_granted),
    .read_data      (read_data),
    .beam_done      (beam_done),
    .beam_done_half (beam_done_half),
    .beam_done_beam (beam_done_beam),
    .beam_flag      (beam_flag)
  );

  // ==========================================================================
  // Tile output
  // ==========================================================================
  tile_reader u_tile_reader (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beam_flag      (beam_flag),
    .read_request   (read_request),
    .read_half      (read_half),
    .read_row       (read_row),
    .read_granted   (read_granted),
    .read_data      (read_data),
    .beam_done      (beam_done),
    .beam_done_half (beam_done_half),
    .beam_done_beam (beam_done_beam),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .tile_last      (tile_last),
    .tile_sent      (tile_sent)
  );

endmodule
