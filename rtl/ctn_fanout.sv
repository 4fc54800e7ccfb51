// ============================================================================
// ctn_fanout.sv - registered distribution to the four slices
// ============================================================================

module ctn_fanout
  import ctn_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // Words from the input
  input  logic                                          lane_valid,
  input  logic [DET_BITS-1:0]                           lane_power,
  input  logic [ENTRY_INDEX_BITS-1:0]                   lane_entry,
  input  logic                                          fill_valid,

  // Configuration and statistics access
  input  logic                                          cfg_run,
  input  logic [SHIFT_BITS-1:0]                         cfg_shift,
  input  logic [CLIP_BITS-1:0]                          cfg_clip,
  input  logic                                          stats_request,
  input  logic [$clog2(SLICES)-1:0]                     stats_slice,

  // Slice inputs
  output logic [SLICES-1:0]                             slice_valid,
  output logic [SLICES-1:0][LANES*POWER_BITS-1:0]       slice_power,
  output logic [SLICES-1:0][ENTRY_INDEX_BITS-1:0]       slice_entry,
  output logic [SLICES-1:0]                             slice_run,
  output logic [SLICES-1:0][SHIFT_BITS-1:0]             slice_shift,
  output logic [SLICES-1:0][CLIP_BITS-1:0]              slice_clip,
  output logic [SLICES-1:0]                             slice_stats_request,

  // Fill words, in step with the slice outputs
  output logic                                          fill_arrival
);

  // A slice's out_valid follows its in_valid by one cycle for the input
  // register (L0) and six for the lane stages.
  localparam int SLICE_LATENCY = 7;

  localparam int SLICE_BITS    = LANES * POWER_BITS;

  // --------------------------------------------------------------------------
  // Lane words and configuration
  // --------------------------------------------------------------------------
  // Each slice has its own copy of every register, to be placed beside it.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid[s]         <= 1'b0;
        slice_stats_request[s] <= 1'b0;
      end else begin
        slice_valid[s]         <= lane_valid;
        slice_stats_request[s] <= stats_request && stats_slice == ($clog2(SLICES))'(s);
      end
    end

    always_ff @(posedge clk) begin
      slice_power[s] <= lane_power[SLICE_BITS*s +: SLICE_BITS];
      slice_entry[s] <= lane_entry;
      slice_run[s]   <= cfg_run;
      slice_shift[s] <= cfg_shift;
      slice_clip[s]  <= cfg_clip;
    end
  end

  // --------------------------------------------------------------------------
  // Fill delay
  // --------------------------------------------------------------------------
  // Fill words bypass the lanes but take the same number of cycles, so that
  // they reach the packer in input order and never beside a lane word.
  logic [SLICE_LATENCY:0] fill_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_delay <= '0;
    end else begin
      fill_delay <= {fill_delay[SLICE_LATENCY-1:0], fill_valid};
    end
  end

  assign fill_arrival = fill_delay[SLICE_LATENCY];

endmodule
