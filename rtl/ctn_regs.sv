// ============================================================================
// ctn_regs.sv - control registers, counters and statistics bridge
// ============================================================================

module ctn_regs
  import ctn_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Request from the AXI domain
  input  logic                                  request,
  input  logic                                  command_write,
  input  logic [AXI_ADDR_BITS-1:0]              command_address,
  input  logic [AXI_DATA_BITS-1:0]              command_data,
  input  logic [AXI_DATA_BITS/8-1:0]            command_strobe,
  output logic                                  acknowledge,
  output logic                                  core_free,
  output logic                                  response_error,
  output logic [AXI_DATA_BITS-1:0]              response_data,

  // Configuration
  output logic                                  cfg_run,
  output logic                                  cfg_run_next,
  output logic [SHIFT_BITS-1:0]                 cfg_shift,
  output logic [CLIP_BITS-1:0]                  cfg_clip,

  // Status and counts
  input  logic                                  input_idle,
  input  logic                                  frame_error,
  input  logic                                  sample_word,
  input  logic [$clog2(LANES_TOTAL+1)-1:0]      clip_count,
  input  logic                                  tile_sent,

  // Statistics access
  output logic                                  stats_request,
  output logic [$clog2(SLICES)-1:0]             stats_slice,
  output logic                                  stats_write,
  output logic [ST_ADDR_BITS-1:0]               stats_address,
  output logic [ENTRY_BITS-1:0]                 stats_wdata,
  input  logic [SLICES-1:0]                     stats_done,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]     stats_rdata
);

  localparam int SLICE_BITS = $clog2(SLICES);

  // Register offsets, as word indexes
  localparam logic [2:0] REG_CTRL    = 3'd0;
  localparam logic [2:0] REG_ALPHA   = 3'd1;
  localparam logic [2:0] REG_CLIP    = 3'd2;
  localparam logic [2:0] REG_STATUS  = 3'd3;
  localparam logic [2:0] REG_SAMPLES = 3'd4;
  localparam logic [2:0] REG_CLIPPED = 3'd5;
  localparam logic [2:0] REG_TILES   = 3'd6;

  localparam logic [SHIFT_BITS-1:0] ALPHA_RESET = SHIFT_BITS'(8);
  localparam logic [CLIP_BITS-1:0]  CLIP_RESET  = CLIP_BITS'(96);

  // Fields of a window address
  localparam int WINDOW_BIT = 16;
  localparam int HIGH_BIT   = 2;
  localparam int INDEX_LSB  = 3;
  localparam int LANE_BIT   = INDEX_LSB + ENTRY_INDEX_BITS;
  localparam int SLICE_LSB  = LANE_BIT + 1;

  // --------------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_ACCESS,
    STATE_DONE
  } state_t;

  state_t                       state;
  state_t                       state_next;
  logic                         start;
  logic                         write;
  logic [AXI_ADDR_BITS-1:0]     address;
  logic [AXI_DATA_BITS-1:0]     data;
  logic [AXI_DATA_BITS/8-1:0]   strobe;

  assign start = state == STATE_IDLE && request;

  always_ff @(posedge clk) begin
    if (start) begin
      write   <= command_write;
      address <= command_address;
      data    <= command_data;
      strobe  <= command_strobe;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic        in_window;
  logic        in_registers;
  logic [2:0]  register_index;
  logic        aligned;
  logic        strobe_full;
  logic        idle;
  logic        frame_err;
  logic        lane_present;
  logic        stats_open;
  logic        access_error;
  logic        decode;
  logic        register_write;
  logic        write_ctrl;
  logic        write_alpha;
  logic        write_clip;
  logic        write_status;
  logic        stats_hold_low;
  logic        stats_access;

  assign register_index = address[4:2];
  assign in_window      = address[WINDOW_BIT];
  assign in_registers   = !in_window && address[WINDOW_BIT-1:5] == '0 && register_index <= REG_TILES;
  assign aligned        = address[1:0] == '0;
  assign strobe_full    = strobe == '1;
  assign lane_present   = LANES == 2 || !address[LANE_BIT];
  assign stats_open     = !cfg_run && idle && lane_present;

  always_comb begin
    access_error = 1'b0;
    if (!aligned || (write && !strobe_full)) begin
      access_error = 1'b1;
    end else if (in_window) begin
      access_error = !stats_open;
    end else if (!in_registers) begin
      access_error = 1'b1;
    end else if (write && register_index == REG_CLIP && data[CLIP_BITS-1:0] == '0) begin
      access_error = 1'b1;
    end
  end

  assign decode         = state == STATE_DECODE;
  assign register_write = decode && write && !access_error && !in_window;
  assign write_ctrl     = register_write && register_index == REG_CTRL;
  assign write_alpha    = register_write && register_index == REG_ALPHA;
  assign write_clip     = register_write && register_index == REG_CLIP;
  assign write_status   = register_write && register_index == REG_STATUS;
  assign stats_hold_low = decode && write && !access_error && in_window && !address[HIGH_BIT];
  assign stats_access   = decode && !access_error && in_window && !(write && !address[HIGH_BIT]);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic alpha_clk;
  logic clip_clk;

  assign cfg_run_next = write_ctrl ? data[0] : cfg_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_run <= 1'b0;
    end else begin
      cfg_run <= cfg_run_next;
    end
  end

  clock_gate u_alpha_gate (
    .clk       (clk),
    .enable    (write_alpha || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    if (!rst_n) begin
      cfg_shift <= ALPHA_RESET;
    end else begin
      cfg_shift <= data[SHIFT_BITS-1:0];
    end
  end

  clock_gate u_clip_gate (
    .clk       (clk),
    .enable    (write_clip || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    if (!rst_n) begin
      cfg_clip <= CLIP_RESET;
    end else begin
      cfg_clip <= data[CLIP_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // A framing error in the cycle of a write that clears FRAME_ERR wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle      <= 1'b1;
      frame_err <= 1'b0;
    end else begin
      idle <= !cfg_run && input_idle;
      if (frame_error) begin
        frame_err <= 1'b1;
      end else if (write_status && data[1]) begin
        frame_err <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic                                 sample_word_q;
  logic [$clog2(LANES_TOTAL+1)-1:0]     clip_count_q;
  logic [31:0]                          samples;
  logic [31:0]                          clipped;
  logic [31:0]                          tiles;

  // The increments come from the packer across the spine, so they are
  // registered here before the 32-bit adds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_word_q <= 1'b0;
      clip_count_q  <= '0;
    end else begin
      sample_word_q <= sample_word;
      clip_count_q  <= clip_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples <= '0;
      clipped <= '0;
      tiles   <= '0;
    end else begin
      if (sample_word_q) begin
        samples <= samples + 32'(LANES_TOTAL);
      end
      clipped <= clipped + 32'(clip_count_q);
      tiles   <= tiles + 32'(tile_sent);
    end
  end

  // --------------------------------------------------------------------------
  // Statistics bridge
  // --------------------------------------------------------------------------
  // The low word is held until the high word commits the entry. The read
  // data and done of the addressed slice are registered on this side of
  // the slice boundary.
  logic [AXI_DATA_BITS-1:0] stats_low;
  logic                     stats_ended;
  logic [ENTRY_BITS-1:0]    stats_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_low <= '0;
    end else if (stats_hold_low) begin
      stats_low <= data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_request <= 1'b0;
      stats_ended   <= 1'b0;
    end else begin
      stats_request <= stats_access;
      stats_ended   <= state == STATE_ACCESS && stats_done[stats_slice];
    end
  end

  always_ff @(posedge clk) begin
    stats_entry <= stats_rdata[stats_slice];
  end

  assign stats_slice   = address[SLICE_LSB +: SLICE_BITS];
  assign stats_write   = write;
  assign stats_address = address[INDEX_LSB +: ST_ADDR_BITS];
  assign stats_wdata   = {data, stats_low};

  // --------------------------------------------------------------------------
  // Handshake and response
  // --------------------------------------------------------------------------
  logic [AXI_DATA_BITS-1:0] register_data;

  always_comb begin
    register_data = '0;
    case (register_index)
      REG_CTRL:    register_data[0] = cfg_run;
      REG_ALPHA:   register_data[SHIFT_BITS-1:0] = cfg_shift;
      REG_CLIP:    register_data[CLIP_BITS-1:0] = cfg_clip;
      REG_STATUS:  register_data[1:0] = {frame_err, idle};
      REG_SAMPLES: register_data = samples;
      REG_CLIPPED: register_data = clipped;
      REG_TILES:   register_data = tiles;
      default:     register_data = '0;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE:   if (request) state_next = STATE_DECODE;
      STATE_DECODE: state_next = stats_access ? STATE_ACCESS : STATE_DONE;
      STATE_ACCESS: if (stats_ended) state_next = STATE_DONE;
      STATE_DONE:   if (!request) state_next = STATE_IDLE;
      default:      state_next = STATE_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      acknowledge <= 1'b0;
      core_free   <= 1'b0;
    end else begin
      state       <= state_next;
      acknowledge <= state_next == STATE_DONE;
      core_free   <= state_next == STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      response_error <= access_error;
      if (access_error || write || in_window) begin
        response_data <= '0;
      end else begin
        response_data <= register_data;
      end
    end else if (state == STATE_ACCESS && stats_ended) begin
      response_data <= address[HIGH_BIT] ? stats_entry[ENTRY_BITS-1:AXI_DATA_BITS]
                                         : stats_entry[AXI_DATA_BITS-1:0];
    end
  end

endmodule
