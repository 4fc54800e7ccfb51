// ============================================================================
// tile_reader.sv - quad reads, transpose registers and tile output
// ============================================================================

module tile_reader
  import ctn_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic                                                  scan_en,

  // Quad reads
  input  logic [CT_HALVES-1:0][BEAMS-1:0]                       beam_flag,
  output logic                                                  read_request,
  output logic                                                  read_half,
  output logic [CT_ROW_BITS-1:0]                                read_row,
  input  logic                                                  read_granted,
  input  logic [CT_HALVES-1:0][SAMPLES_PER_BLOCK-1:0][CT_WIDTH-1:0] read_data,
  output logic                                                  beam_done,
  output logic                                                  beam_done_half,
  output logic [BEAM_BITS-1:0]                                  beam_done_beam,

  // Tile output
  output logic                                                  tile_valid,
  input  logic                                                  tile_ready,
  output logic [TILE_BITS-1:0]                                  tile_data,
  output logic                                                  tile_last,
  output logic                                                  tile_sent
);

  localparam int QUAD_BITS      = $clog2(QUADS_PER_BEAM);
  localparam int QUAD_WORD_BITS = $clog2(WORDS_PER_QUAD);
  localparam int CAPTURE_BITS   = SAMPLES_PER_BLOCK * CT_WIDTH;
  localparam int HALF_WORD      = TILE_BITS / 2;

  localparam logic [BEAM_BITS-1:0]      LAST_BEAM      = BEAM_BITS'(BEAMS - 1);
  localparam logic [QUAD_BITS-1:0]      LAST_QUAD      = QUAD_BITS'(QUADS_PER_BEAM - 1);
  localparam logic [QUAD_WORD_BITS-1:0] LAST_QUAD_WORD = QUAD_WORD_BITS'(WORDS_PER_QUAD - 1);

  // --------------------------------------------------------------------------
  // Read position
  // --------------------------------------------------------------------------
  logic                    half;
  logic [BEAM_BITS-1:0]    beam;
  logic [QUAD_BITS-1:0]    quad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      beam <= '0;
      quad <= '0;
    end else if (read_granted) begin
      quad <= quad + 1'b1;
      if (quad == LAST_QUAD) begin
        beam <= beam + 1'b1;
        if (beam == LAST_BEAM) begin
          half <= !half;
        end
      end
    end
  end

  assign read_half = half;
  assign read_row  = CT_ROW_BITS'({beam, quad});

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  // One read is in flight at a time. The next quad is requested in the
  // cycle in which the previous one is captured, into the other register.
  logic                  capture_pending;
  logic                  capture_half;
  logic                  capture_last;
  logic [BEAM_BITS-1:0]  capture_beam;
  logic                  load_buffer;
  logic [1:0]            buffer_full;
  logic                  target_buffer;
  logic                  request_next;

  assign target_buffer = capture_pending ? !load_buffer : load_buffer;

  always_comb begin
    if (read_request) begin
      request_next = !read_granted;
    end else begin
      request_next = beam_flag[half][beam] && !buffer_full[target_buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request    <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      read_request    <= request_next;
      capture_pending <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      capture_last <= quad == LAST_QUAD;
      capture_beam <= beam;
      capture_half <= half;
    end
  end

  assign beam_done      = capture_pending && capture_last;
  assign beam_done_half = capture_half;
  assign beam_done_beam = capture_beam;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  // The read data of a macro is valid only in the cycle after the access,
  // so it is taken in that cycle by a single AND-OR gate. The reset reaches
  // the transpose registers through the half selects, which are low during
  // reset, and through the gate enables.
  logic                      select_low;
  logic                      select_high;
  logic [CAPTURE_BITS-1:0]   capture_data;
  logic [1:0]                transpose_clk;
  logic [1:0][CAPTURE_BITS-1:0] transpose;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_low  <= 1'b0;
      select_high <= 1'b0;
    end else begin
      select_low  <= read_granted && !half;
      select_high <= read_granted && half;
    end
  end

  assign capture_data = ({CAPTURE_BITS{select_low}} & read_data[0])
                      | ({CAPTURE_BITS{select_high}} & read_data[1]);

  for (genvar b = 0; b < 2; b++) begin : g_transpose
    clock_gate u_transpose_gate (
      .clk       (clk),
      .enable    ((capture_pending && load_buffer == 1'(b)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (transpose_clk[b])
    );

    logic [CAPTURE_BITS-1:0] bits;

    always_ff @(posedge transpose_clk[b]) begin
      bits <= capture_data;
    end

    assign transpose[b] = bits;
  end

  // --------------------------------------------------------------------------
  // Output words
  // --------------------------------------------------------------------------
  // Word j of a quad holds samples 0 to 3 of channels 2j (low half) and
  // 2j + 1 (high half), which lie in byte 2j and byte 2j + 1 of each
  // sample's row.
  logic                        drain_buffer;
  logic [QUAD_WORD_BITS-1:0]   drain_word;
  logic [QUAD_BITS-1:0]        drain_quad;
  logic                        word_ready;
  logic                        advance;
  logic [TILE_BITS-1:0]        word_data;

  always_comb begin
    for (int t = 0; t < SAMPLES_PER_BLOCK; t++) begin
      word_data[CODE_BITS*t +: CODE_BITS] =
        transpose[drain_buffer][CT_WIDTH*t + 2*CODE_BITS*drain_word +: CODE_BITS];
      word_data[HALF_WORD + CODE_BITS*t +: CODE_BITS] =
        transpose[drain_buffer][CT_WIDTH*t + 2*CODE_BITS*drain_word + CODE_BITS +: CODE_BITS];
    end
  end

  // The output register falls one edge after the reset reaches the reader,
  // so the port is also masked by the reset itself: tile_valid is low at
  // every edge at which the reader's registers take their reset. The
  // reader's own terms take the register, which resets at that edge.
  logic valid_q;

  assign word_ready = buffer_full[drain_buffer];
  assign advance    = !valid_q || tile_ready;
  assign tile_valid = valid_q && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      drain_buffer <= 1'b0;
      drain_word   <= '0;
      drain_quad   <= '0;
    end else if (advance) begin
      valid_q <= word_ready;
      if (word_ready) begin
        drain_word <= drain_word + 1'b1;
        if (drain_word == LAST_QUAD_WORD) begin
          drain_buffer <= !drain_buffer;
          drain_quad   <= drain_quad + 1'b1;
        end
      end
    end
  end

  // The data register sits behind a gate, which keeps the late tile_ready
  // off its 64 inputs. It also loads while no word is ready, which leaves it
  // known after reset from the cleared transpose registers.
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tile_data <= word_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_last <= 1'b0;
    end else if (advance) begin
      tile_last <= drain_quad == LAST_QUAD && drain_word == LAST_QUAD_WORD;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------
  logic drain_release;

  assign drain_release = advance && word_ready && drain_word == LAST_QUAD_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      load_buffer <= 1'b0;
    end else begin
      if (capture_pending) begin
        buffer_full[load_buffer] <= 1'b1;
        load_buffer              <= !load_buffer;
      end
      if (drain_release) begin
        buffer_full[drain_buffer] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= valid_q && tile_ready && tile_last;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(capture_pending && buffer_full[load_buffer]))
        else $error("capture into a transpose register that is still full");
    end
  end

endmodule
