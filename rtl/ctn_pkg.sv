// ============================================================================
// ctn_pkg.sv - sizes and formats shared by every level
// ============================================================================

package ctn_pkg;

  // --------------------------------------------------------------------------
  // Geometry of the stream
  // --------------------------------------------------------------------------
  localparam int LANES             = 2;                    // lanes per slice, 1 or 2
  localparam int SLICES            = 4;
  localparam int LANES_TOTAL       = SLICES * LANES;       // channels per input word
  localparam int BEAMS             = 8 * LANES;            // 16 with two lanes
  localparam int CHANNELS          = 512;
  localparam int WORDS_PER_BEAM    = CHANNELS / LANES_TOTAL;
  localparam int WORDS_PER_SAMPLE  = BEAMS * WORDS_PER_BEAM;
  localparam int SAMPLES_PER_BLOCK = 4;

  localparam int BEAM_BITS         = $clog2(BEAMS);
  localparam int WORD_BITS         = $clog2(WORDS_PER_BEAM);

  // --------------------------------------------------------------------------
  // Samples and codes
  // --------------------------------------------------------------------------
  localparam int POWER_BITS        = 16;
  localparam int CODE_BITS         = 8;
  localparam int DIFF_BITS         = POWER_BITS + 1;
  localparam int SHIFT_BITS        = 4;                    // EWMA shift k, 0 to 15
  localparam int CLIP_BITS         = 7;                    // clip level, 1 to 127

  // --------------------------------------------------------------------------
  // Statistics entry
  // --------------------------------------------------------------------------
  localparam int MEAN_BITS         = 31;                   // unsigned 16.15
  localparam int MEAN_FRAC_BITS    = 15;
  localparam int VAR_MAN_BITS      = 19;
  localparam int VAR_EXP_BITS      = 6;
  localparam int SCALE_BITS        = 8;
  localparam int ENTRY_BITS        = MEAN_BITS + VAR_MAN_BITS + VAR_EXP_BITS + SCALE_BITS;

  localparam int MEAN_LSB          = 0;
  localparam int VAR_MAN_LSB       = MEAN_LSB + MEAN_BITS;         // 31
  localparam int VAR_EXP_LSB       = VAR_MAN_LSB + VAR_MAN_BITS;   // 50
  localparam int SCALE_LSB         = VAR_EXP_LSB + VAR_EXP_BITS;   // 56

  localparam int VAR_FIX_BITS      = 48;                   // unsigned 32.16 working form
  localparam int VAR_FIX_FRAC_BITS = 16;
  localparam int VAR_EXP_MAX       = VAR_FIX_BITS;         // largest exponent produced

  // --------------------------------------------------------------------------
  // Statistics memory of one lane and one slice
  // --------------------------------------------------------------------------
  localparam int ENTRIES_PER_LANE  = BEAMS * WORDS_PER_BEAM;        // 1,024
  localparam int ENTRY_INDEX_BITS  = $clog2(ENTRIES_PER_LANE);      // 10
  localparam int BANKS_PER_LANE    = 4;
  localparam int BANK_SEL_BITS     = $clog2(BANKS_PER_LANE);
  localparam int BANKS_PER_SLICE   = 8;
  localparam int STAT_ROWS         = 256;
  localparam int STAT_ROW_BITS     = $clog2(STAT_ROWS);
  localparam int ST_ADDR_BITS      = $clog2(LANES * ENTRIES_PER_LANE);   // 11

  // --------------------------------------------------------------------------
  // Corner-turn memory and tiles
  // --------------------------------------------------------------------------
  localparam int CT_ROWS           = 256;
  localparam int CT_ROW_BITS       = $clog2(CT_ROWS);
  localparam int CT_WIDTH          = 256;
  localparam int CT_HALVES         = 2;
  localparam int CHANNELS_PER_ROW  = CT_WIDTH / CODE_BITS;          // 32
  localparam int QUADS_PER_BEAM    = CHANNELS / CHANNELS_PER_ROW;   // 16
  localparam int TILE_BITS         = 64;
  localparam int WORDS_PER_QUAD    = CHANNELS_PER_ROW / 2;          // 16
  localparam int WORDS_PER_TILE    = QUADS_PER_BEAM * WORDS_PER_QUAD;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  localparam int DET_BITS          = LANES_TOTAL * POWER_BITS;      // 128
  localparam int AXI_ADDR_BITS     = 17;
  localparam int AXI_DATA_BITS     = 32;
  localparam int SLICE_CHAINS      = 4;
  localparam int TOP_CHAINS        = 8;
  localparam int SCAN_CHAINS       = SLICES * SLICE_CHAINS + TOP_CHAINS;   // 24

endpackage
