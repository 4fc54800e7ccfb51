// ============================================================================
// ctn_input.sv - detector input register, position and framing
// ============================================================================

module ctn_input
  import ctn_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Detector input
  input  logic                                 det_valid,
  output logic                                 det_ready,
  input  logic [DET_BITS-1:0]                  det_data,
  input  logic                                 det_sof,

  // Control and status
  input  logic                                 run_next,
  input  logic [CT_HALVES-1:0][BEAMS-1:0]      beam_flag,
  output logic                                 frame_error,
  output logic                                 input_idle,

  // Words to the fan-out
  output logic                                 lane_valid,
  output logic [DET_BITS-1:0]                  lane_power,
  output logic [ENTRY_INDEX_BITS-1:0]          lane_entry,
  output logic                                 fill_valid
);

  // Lane valid stays low this long before the first word after a framing
  // error, so that every statistics write of the old sequence has landed.
  localparam int LANE_GAP     = 12;

  // Quiet cycles here before the lanes count as idle. The slice inputs are
  // one stage further on and see 16.
  localparam int IDLE_QUIET   = 17;

  localparam int SAMPLE_BITS  = $clog2(SAMPLES_PER_BLOCK);
  localparam int QUIET_BITS   = $clog2(IDLE_QUIET + 1);

  localparam logic [BEAM_BITS-1:0]   LAST_BEAM   = BEAM_BITS'(BEAMS - 1);
  localparam logic [WORD_BITS-1:0]   LAST_WORD   = WORD_BITS'(WORDS_PER_BEAM - 1);
  localparam logic [SAMPLE_BITS-1:0] LAST_SAMPLE = SAMPLE_BITS'(SAMPLES_PER_BLOCK - 1);

  // --------------------------------------------------------------------------
  // Input slots
  // --------------------------------------------------------------------------
  logic                       accept;
  logic                       pop;
  logic [1:0]                 slot_valid;
  logic [1:0]                 slot_clk;
  logic [1:0][DET_BITS-1:0]   slot_data;
  logic [1:0]                 slot_sof;
  logic                       write_slot;
  logic                       read_slot;
  logic                       head_valid;
  logic [DET_BITS-1:0]        head_data;
  logic                       head_sof;

  // The input's registers reset at the edge at which the port is masked, so
  // the handshake is taken from the ready register itself.
  assign accept = det_valid && ready_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (accept && write_slot == 1'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    logic [DET_BITS-1:0] data;
    logic                sof;

    always_ff @(posedge slot_clk[slot]) begin
      data <= det_data;
      sof  <= det_sof;
    end

    assign slot_data[slot] = data;
    assign slot_sof[slot]  = sof;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (accept) begin
        slot_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
      if (pop) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
      end
    end
  end

  assign head_valid = slot_valid[read_slot];
  assign head_data  = slot_data[read_slot];
  assign head_sof   = slot_sof[read_slot];

  // --------------------------------------------------------------------------
  // Position
  // --------------------------------------------------------------------------
  logic                    half;
  logic [SAMPLE_BITS-1:0]  sample;
  logic [BEAM_BITS-1:0]    beam;
  logic [WORD_BITS-1:0]    word;
  logic                    half_after;
  logic [SAMPLE_BITS-1:0]  sample_after;
  logic [BEAM_BITS-1:0]    beam_after;
  logic [WORD_BITS-1:0]    word_after;
  logic                    sample_start;
  logic                    sample_end;
  logic                    start_after;
  logic                    advance;

  assign sample_start = beam == '0 && word == '0;
  assign sample_end   = beam == LAST_BEAM && word == LAST_WORD;

  // Position of the following word
  always_comb begin
    half_after   = half;
    sample_after = sample;
    beam_after   = beam;
    word_after   = word + 1'b1;
    if (word == LAST_WORD) begin
      beam_after = beam + 1'b1;
      if (beam == LAST_BEAM) begin
        sample_after = sample + 1'b1;
        if (sample == LAST_SAMPLE) begin
          half_after = !half;
        end
      end
    end
  end

  assign start_after = sample_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half   <= 1'b0;
      sample <= '0;
      beam   <= '0;
      word   <= '0;
    end else if (advance) begin
      half   <= half_after;
      sample <= sample_after;
      beam   <= beam_after;
      word   <= word_after;
    end
  end

  // --------------------------------------------------------------------------
  // Beam flags
  // --------------------------------------------------------------------------
  // A word of sample 0 waits while its beam of this half is still to be
  // read. The flag of the following position is looked up in parallel so
  // that the ready register sees the next position without a second lookup.
  logic beam_blocked;
  logic waits_here;
  logic waits_after;

  assign beam_blocked = sample == '0 && beam_flag[half][beam];
  assign waits_here   = beam_blocked && !sample_start;
  assign waits_after  = sample_after == '0 && beam_flag[half_after][beam_after] && !start_after;

  // --------------------------------------------------------------------------
  // Framing and issue
  // --------------------------------------------------------------------------
  logic                    filling;
  logic                    filling_next;
  logic                    fill_pause;
  logic                    gap_pending;
  logic [QUIET_BITS-1:0]   quiet_cycles;
  logic                    gap_open;
  logic                    fill_issue;
  logic                    lane_issue;
  logic                    discard;
  logic                    sof_error;

  assign gap_open   = !gap_pending || quiet_cycles >= QUIET_BITS'(LANE_GAP);
  assign fill_issue = filling && !fill_pause && !beam_blocked;
  assign discard    = !filling && head_valid && sample_start && !head_sof;
  assign sof_error  = !filling && head_valid && !sample_start && head_sof;
  assign lane_issue = !filling && head_valid && sample_start == head_sof && !beam_blocked && gap_open;
  assign pop        = lane_issue || discard;
  assign advance    = lane_issue || fill_issue;

  always_comb begin
    filling_next = filling;
    if (sof_error) begin
      filling_next = 1'b1;
    end else if (fill_issue && sample_end) begin
      filling_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      fill_pause   <= 1'b0;
      gap_pending  <= 1'b0;
      quiet_cycles <= QUIET_BITS'(IDLE_QUIET);
    end else begin
      filling    <= filling_next;
      fill_pause <= fill_issue;

      if (lane_issue) begin
        gap_pending <= 1'b0;
      end else if (discard || sof_error) begin
        gap_pending <= 1'b1;
      end

      if (lane_issue) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles != QUIET_BITS'(IDLE_QUIET)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end
    end
  end

  assign lane_valid  = lane_issue;
  assign lane_power  = head_data;
  assign lane_entry  = {beam, word};
  assign fill_valid  = fill_issue;
  assign frame_error = discard || sof_error;
  assign input_idle  = slot_valid == '0 && !filling && quiet_cycles == QUIET_BITS'(IDLE_QUIET);

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // The ready register looks one cycle ahead. It is low when both slots will
  // be taken, when a fill runs, or when the next head word will wait for its
  // beam. A word at the start of a sample may be discarded, so it is never
  // predicted to wait. The register falls one edge after the reset reaches
  // this unit, so the port is also masked by the reset itself: det_ready is
  // low at every edge at which the input's registers take their reset.
  logic       ready_q;
  logic [1:0] slots_used;
  logic [1:0] slots_next;
  logic       next_waits;

  assign slots_used = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign slots_next = slots_used + {1'b0, accept} - {1'b0, pop};
  assign next_waits = slots_next != '0 && (advance ? waits_after : waits_here);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= run_next && slots_next != 2'd2 && !filling_next && !next_waits;
    end
  end

  assign det_ready = ready_q && rst_n;

endmodule
