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

  // --------------------------------------------------------------------------
  // Reset and configuration registers
  // --------------------------------------------------------------------------
  logic                  rst_n_q;
  logic                  reset;
  logic                  run;
  logic [SHIFT_BITS-1:0] ewma_shift;
  logic [CLIP_BITS-1:0]  clip_level;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
    end else begin
      run <= cfg_run;
    end
  end

  always_ff @(posedge clk) begin
    ewma_shift <= cfg_shift;
    clip_level <= cfg_clip;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                       read_valid;
  logic [LANES-1:0][ENTRY_INDEX_BITS-1:0] read_entry;
  logic [LANES-1:0][ENTRY_BITS-1:0]       read_data;
  logic [LANES-1:0]                       write_valid;
  logic [LANES-1:0][ENTRY_INDEX_BITS-1:0] write_entry;
  logic [LANES-1:0][ENTRY_BITS-1:0]       write_data;
  logic [LANES-1:0]                       lane_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    norm_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .in_valid    (in_valid),
      .in_power    (in_power[lane*POWER_BITS +: POWER_BITS]),
      .in_entry    (in_entry),
      .ewma_shift  (ewma_shift),
      .clip_level  (clip_level),
      .read_valid  (read_valid[lane]),
      .read_entry  (read_entry[lane]),
      .read_data   (read_data[lane]),
      .write_valid (write_valid[lane]),
      .write_entry (write_entry[lane]),
      .write_data  (write_data[lane]),
      .out_valid   (lane_valid[lane]),
      .out_code    (out_code[lane*CODE_BITS +: CODE_BITS]),
      .out_clip    (out_clip[lane])
    );
  end

  // The lanes share their input valid, so lane 0 stands for all of them
  assign out_valid = lane_valid[0];

  // --------------------------------------------------------------------------
  // Statistics banks
  // --------------------------------------------------------------------------
  stat_banks u_banks (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .run         (run),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_data   (read_data),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .write_data  (write_data),
    .st_req      (st_req),
    .st_write    (st_write),
    .st_addr     (st_addr),
    .st_wdata    (st_wdata),
    .st_rdata    (st_rdata),
    .st_done     (st_done)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched after placement and replace this tie.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // An unknown reset disables the checks, so that the start state before
  // the reset reaches the slice is not judged.
  lanes_in_step : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    lane_valid == {LANES{lane_valid[0]}}
  );

endmodule
