// ============================================================================
// ctn_pack.sv - codes of four words into one corner-turn row
// ============================================================================

module ctn_pack
  import ctn_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // Slice outputs and fill words
  input  logic [SLICES-1:0]                          slice_valid,
  input  logic [SLICES-1:0][LANES*CODE_BITS-1:0]     slice_code,
  input  logic [SLICES-1:0][LANES-1:0]               slice_clip,
  input  logic                                       fill_arrival,

  // Row write to the corner turn
  output logic                                       write_valid,
  output logic                                       write_half,
  output logic [$clog2(SAMPLES_PER_BLOCK)-1:0]       write_sample,
  output logic [CT_ROW_BITS-1:0]                     write_row,
  output logic [CT_WIDTH-1:0]                        write_data,

  // Counter increments
  output logic                                       sample_word,
  output logic [$clog2(LANES_TOTAL+1)-1:0]           clip_count
);

  localparam int WORD_CODES    = LANES_TOTAL * CODE_BITS;
  localparam int WORDS_PER_ROW = CHANNELS_PER_ROW / LANES_TOTAL;
  localparam int SLOT_BITS     = $clog2(WORDS_PER_ROW);
  localparam int SAMPLE_BITS   = $clog2(SAMPLES_PER_BLOCK);
  localparam int COUNT_BITS    = $clog2(LANES_TOTAL + 1);

  localparam logic [BEAM_BITS-1:0]   LAST_BEAM   = BEAM_BITS'(BEAMS - 1);
  localparam logic [WORD_BITS-1:0]   LAST_WORD   = WORD_BITS'(WORDS_PER_BEAM - 1);
  localparam logic [SAMPLE_BITS-1:0] LAST_SAMPLE = SAMPLE_BITS'(SAMPLES_PER_BLOCK - 1);
  localparam logic [SLOT_BITS-1:0]   LAST_SLOT   = SLOT_BITS'(WORDS_PER_ROW - 1);

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------
  // Every slice moves in step, so slice 0 gives the valid of the word.
  logic                    lane_word;
  logic                    word_arrival;
  logic                    code_clk;
  logic                    code_valid;
  logic                    code_lane;
  logic [WORD_CODES-1:0]   codes;
  logic [LANES_TOTAL-1:0]  clips;

  assign lane_word    = slice_valid[0];
  assign word_arrival = lane_word || fill_arrival;

  clock_gate u_code_gate (
    .clk       (clk),
    .enable    (word_arrival),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  // Fill words carry the zero code
  always_ff @(posedge code_clk) begin
    codes <= lane_word ? slice_code : '0;
    clips <= lane_word ? slice_clip : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_lane  <= 1'b0;
    end else begin
      code_valid <= word_arrival;
      code_lane  <= lane_word;
    end
  end

  // --------------------------------------------------------------------------
  // Position
  // --------------------------------------------------------------------------
  // Lane and fill words arrive in input order and cover every position once,
  // so this count follows the position of the input.
  logic                    half;
  logic [SAMPLE_BITS-1:0]  sample;
  logic [BEAM_BITS-1:0]    beam;
  logic [WORD_BITS-1:0]    word;
  logic [SLOT_BITS-1:0]    slot;

  assign slot = word[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half   <= 1'b0;
      sample <= '0;
      beam   <= '0;
      word   <= '0;
    end else if (code_valid) begin
      word <= word + 1'b1;
      if (word == LAST_WORD) begin
        beam <= beam + 1'b1;
        if (beam == LAST_BEAM) begin
          sample <= sample + 1'b1;
          if (sample == LAST_SAMPLE) begin
            half <= !half;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------
  // The complete row is written from these slots in the cycle after its last
  // word, while the first word of the next row may already load slot 0.
  logic [WORDS_PER_ROW-1:0] slot_clk;

  for (genvar k = 0; k < WORDS_PER_ROW; k++) begin : g_slot
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (code_valid && slot == SLOT_BITS'(k)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[k])
    );

    logic [WORD_CODES-1:0] slot_codes;

    always_ff @(posedge slot_clk[k]) begin
      slot_codes <= codes;
    end

    assign write_data[WORD_CODES*k +: WORD_CODES] = slot_codes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= code_valid && slot == LAST_SLOT;
    end
  end

  always_ff @(posedge clk) begin
    write_half   <= half;
    write_sample <= sample;
    write_row    <= CT_ROW_BITS'({beam, word[WORD_BITS-1:SLOT_BITS]});
  end

  // --------------------------------------------------------------------------
  // Counter increments
  // --------------------------------------------------------------------------
  assign sample_word = code_lane;

  always_comb begin
    clip_count = '0;
    for (int lane = 0; lane < LANES_TOTAL; lane++) begin
      clip_count = clip_count + COUNT_BITS'(clips[lane] && code_lane);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane_word && fill_arrival))
        else $error("fill word meets a lane word at the packer");
      assert (slice_valid == '0 || slice_valid == '1)
        else $error("slices out of step");
    end
  end

endmodule
