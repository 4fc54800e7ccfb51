// ============================================================================
// norm_lane.sv - normalizer lane with statistics update
// ============================================================================

module norm_lane
  import ctn_pkg::*;
(
  // Clock and reset
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Sample input
  input  logic                        in_valid,
  input  logic [POWER_BITS-1:0]       in_power,
  input  logic [ENTRY_INDEX_BITS-1:0] in_entry,

  // Configuration
  input  logic [SHIFT_BITS-1:0]       ewma_shift,
  input  logic [CLIP_BITS-1:0]        clip_level,

  // Statistics read
  output logic                        read_valid,
  output logic [ENTRY_INDEX_BITS-1:0] read_entry,
  input  logic [ENTRY_BITS-1:0]       read_data,

  // Statistics write
  output logic                        write_valid,
  output logic [ENTRY_INDEX_BITS-1:0] write_entry,
  output logic [ENTRY_BITS-1:0]       write_data,

  // Code output
  output logic                        out_valid,
  output logic [CODE_BITS-1:0]        out_code,
  output logic                        out_clip
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int STAGES           = 11;                           // L0 to the write register
  localparam int OUTPUT_STAGE     = 6;
  localparam int WRITE_STAGE      = STAGES - 1;

  localparam int HALF_BITS        = 8;                            // split of the multiplier operands
  localparam int HIGH_DIFF_BITS   = DIFF_BITS - HALF_BITS;        // 9, signed
  localparam int SCALED_HIGH_BITS = HIGH_DIFF_BITS + SCALE_BITS;  // 17, signed
  localparam int SCALED_LOW_BITS  = HALF_BITS + SCALE_BITS;       // 16
  localparam int PARTIAL_BITS     = 2 * HALF_BITS;                // 16
  localparam int SQUARE_BITS      = 2 * POWER_BITS;               // 32

  localparam int SHIFT_CODE_BITS  = 5;                            // sh + 5, 0 to 24
  localparam int PRODUCT_SHIFT    = 5;                            // largest left shift
  localparam int BIAS_BITS        = 19;                           // 2^(sh - 1) for sh up to 19
  localparam int PRODUCT_BITS     = 26;                           // d x s + bias, signed
  localparam int REQUANT_BITS     = PRODUCT_BITS + PRODUCT_SHIFT;

  localparam int MEAN_ERROR_BITS  = MEAN_BITS + 1;                // signed
  localparam int VAR_ERROR_BITS   = VAR_FIX_BITS + 1;             // signed
  localparam int VAR_EXP_BIAS     = 36;
  localparam int VAR_FIX_OFFSET   = VAR_EXP_BIAS - VAR_FIX_FRAC_BITS;   // 20
  localparam int SIGNIFICAND_BITS = VAR_MAN_BITS + 1;
  localparam int VAR_WIDE_BITS    = VAR_FIX_BITS + SIGNIFICAND_BITS;

  localparam int ZERO_COUNT_BITS  = 6;
  localparam int ALIGNED_BITS     = 27;                           // V'_fix[47:21] after the coarse steps

  // --------------------------------------------------------------------------
  // Valid chain and clock gates
  // --------------------------------------------------------------------------
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign stage_enable = {valid[STAGES-2:0], in_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // L0 input register, bank read
  // --------------------------------------------------------------------------
  logic [POWER_BITS-1:0]       power_l0;
  logic [ENTRY_INDEX_BITS-1:0] entry_l0;

  always_ff @(posedge stage_clk[0]) begin
    power_l0 <= in_power;
    entry_l0 <= in_entry;
  end

  assign read_valid = valid[0];
  assign read_entry = entry_l0;

  // --------------------------------------------------------------------------
  // L1 bank select
  // --------------------------------------------------------------------------
  logic [POWER_BITS-1:0]       power_l1;
  logic [ENTRY_INDEX_BITS-1:0] entry_l1;

  always_ff @(posedge stage_clk[1]) begin
    power_l1 <= power_l0;
    entry_l1 <= entry_l0;
  end

  // --------------------------------------------------------------------------
  // L2 read register, difference and working variance
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0]       stored_l2;
  logic [POWER_BITS-1:0]       power_l2;
  logic [ENTRY_INDEX_BITS-1:0] entry_l2;

  always_ff @(posedge stage_clk[2]) begin
    stored_l2 <= read_data;
    power_l2  <= power_l1;
    entry_l2  <= entry_l1;
  end

  logic [MEAN_BITS-1:0]              mean_l2;
  logic [VAR_MAN_BITS-1:0]           var_man_l2;
  logic [VAR_EXP_BITS-1:0]           var_exp_l2;
  logic [SCALE_BITS-1:0]             scale_l2;
  logic [POWER_BITS:0]               mean_rounded_l2;
  logic [POWER_BITS-1:0]             mean_integer_l2;
  logic [MEAN_FRAC_BITS-1:0]         mean_bias_l2;
  logic signed [DIFF_BITS-1:0]       difference_l2;
  logic [POWER_BITS-1:0]             magnitude_l2;
  logic signed [MEAN_ERROR_BITS-1:0] mean_error_l2;
  logic [SIGNIFICAND_BITS-1:0]       significand_l2;
  logic [VAR_WIDE_BITS-1:0]          variance_wide_l2;
  logic [VAR_FIX_BITS-1:0]           variance_l2;
  logic [VAR_EXP_BITS-1:0]           exp_clamped_l2;
  logic [SHIFT_CODE_BITS-1:0]        shift_code_l2;

  // Entry fields
  assign mean_l2    = stored_l2[MEAN_LSB    +: MEAN_BITS];
  assign var_man_l2 = stored_l2[VAR_MAN_LSB +: VAR_MAN_BITS];
  assign var_exp_l2 = stored_l2[VAR_EXP_LSB +: VAR_EXP_BITS];
  assign scale_l2   = stored_l2[SCALE_LSB   +: SCALE_BITS];

  // Mean rounded to whole counts, held at the largest power
  assign mean_rounded_l2 = {1'b0, mean_l2[MEAN_BITS-1:MEAN_FRAC_BITS]} + (POWER_BITS+1)'(mean_l2[MEAN_FRAC_BITS-1]);
  assign mean_integer_l2 = mean_rounded_l2[POWER_BITS] ? '1 : mean_rounded_l2[POWER_BITS-1:0];

  // Differences from the mean
  assign difference_l2   = {1'b0, power_l2} - {1'b0, mean_integer_l2};
  assign magnitude_l2    = difference_l2[DIFF_BITS-1] ? mean_integer_l2 - power_l2
                                                      : difference_l2[POWER_BITS-1:0];

  // The rounding term 2^(k-1) of the mean's shift lies below the power's
  // bits, so it fills the fraction field and costs no adder. k is taken here
  // from the same input that L3 registers, so a sample uses one k.
  assign mean_bias_l2    = (ewma_shift == '0) ? '0 : MEAN_FRAC_BITS'(1) << (ewma_shift - 1'b1);
  assign mean_error_l2   = {1'b0, power_l2, mean_bias_l2} - {1'b0, mean_l2};

  // Working variance
  assign significand_l2   = {1'b1, var_man_l2};
  assign variance_wide_l2 = {{VAR_FIX_BITS{1'b0}}, significand_l2} << var_exp_l2;

  always_comb begin
    if (var_exp_l2 == '0) begin
      variance_l2 = '0;
    end else if (var_exp_l2 > VAR_EXP_BITS'(VAR_EXP_MAX)) begin
      variance_l2 = '1;
    end else begin
      variance_l2 = VAR_FIX_BITS'(variance_wide_l2 >> VAR_FIX_OFFSET);
    end
  end

  // Output shift, carried as sh + 5
  always_comb begin
    if (var_exp_l2 == '0) begin
      exp_clamped_l2 = VAR_EXP_BITS'(1);
    end else if (var_exp_l2 > VAR_EXP_BITS'(VAR_EXP_MAX)) begin
      exp_clamped_l2 = VAR_EXP_BITS'(VAR_EXP_MAX);
    end else begin
      exp_clamped_l2 = var_exp_l2;
    end
  end

  // floor((e_c - 10) / 2) + 5 is e_c / 2, so one right shift of 32 P covers
  // both the left shifts of sh < 0 and the rounded right shifts of sh > 0.
  assign shift_code_l2 = SHIFT_CODE_BITS'(exp_clamped_l2 >> 1);

  // --------------------------------------------------------------------------
  // L3 partial products, mean update
  // --------------------------------------------------------------------------
  logic signed [DIFF_BITS-1:0]       difference_l3;
  logic [POWER_BITS-1:0]             magnitude_l3;
  logic [SCALE_BITS-1:0]             scale_l3;
  logic signed [MEAN_ERROR_BITS-1:0] mean_error_l3;
  logic [MEAN_BITS-1:0]              mean_l3;
  logic [VAR_FIX_BITS-1:0]           variance_l3;
  logic [SHIFT_CODE_BITS-1:0]        shift_code_l3;
  logic [SHIFT_BITS-1:0]             ewma_shift_l3;
  logic [ENTRY_INDEX_BITS-1:0]       entry_l3;

  always_ff @(posedge stage_clk[3]) begin
    difference_l3 <= difference_l2;
    magnitude_l3  <= magnitude_l2;
    scale_l3      <= scale_l2;
    mean_error_l3 <= mean_error_l2;
    mean_l3       <= mean_l2;
    variance_l3   <= variance_l2;
    shift_code_l3 <= shift_code_l2;
    ewma_shift_l3 <= ewma_shift;
    entry_l3      <= entry_l2;
  end

  logic signed [SCALED_HIGH_BITS-1:0] scaled_high_l3;
  logic [SCALED_LOW_BITS-1:0]         scaled_low_l3;
  logic [HALF_BITS-1:0]               magnitude_high_l3;
  logic [HALF_BITS-1:0]               magnitude_low_l3;
  logic [PARTIAL_BITS-1:0]            square_high_l3;
  logic [PARTIAL_BITS-1:0]            square_cross_l3;
  logic [PARTIAL_BITS-1:0]            square_low_l3;
  logic signed [MEAN_ERROR_BITS-1:0]  mean_step_l3;
  logic [MEAN_BITS-1:0]               mean_next_l3;
  logic [BIAS_BITS-1:0]               bias_l3;

  // d x s from the signed upper and unsigned lower half of d
  assign scaled_high_l3 = $signed(difference_l3[DIFF_BITS-1:HALF_BITS]) * $signed({1'b0, scale_l3});
  assign scaled_low_l3  = difference_l3[HALF_BITS-1:0] * scale_l3;

  // d x d from the halves of |d|
  assign magnitude_high_l3 = magnitude_l3[POWER_BITS-1:HALF_BITS];
  assign magnitude_low_l3  = magnitude_l3[HALF_BITS-1:0];
  assign square_high_l3    = magnitude_high_l3 * magnitude_high_l3;
  assign square_cross_l3   = magnitude_high_l3 * magnitude_low_l3;
  assign square_low_l3     = magnitude_low_l3 * magnitude_low_l3;

  // M' = M + ((delta + r) >> k)
  assign mean_step_l3 = mean_error_l3 >>> ewma_shift_l3;
  assign mean_next_l3 = MEAN_BITS'({1'b0, mean_l3} + mean_step_l3);

  // Rounding bias 2^(sh - 1), only for sh > 0
  assign bias_l3 = (shift_code_l3 > SHIFT_CODE_BITS'(PRODUCT_SHIFT))
                 ? BIAS_BITS'(1) << (shift_code_l3 - SHIFT_CODE_BITS'(PRODUCT_SHIFT + 1))
                 : '0;

  // --------------------------------------------------------------------------
  // L4 product and square sums
  // --------------------------------------------------------------------------
  logic signed [SCALED_HIGH_BITS-1:0] scaled_high_l4;
  logic [SCALED_LOW_BITS-1:0]         scaled_low_l4;
  logic [PARTIAL_BITS-1:0]            square_high_l4;
  logic [PARTIAL_BITS-1:0]            square_cross_l4;
  logic [PARTIAL_BITS-1:0]            square_low_l4;
  logic [BIAS_BITS-1:0]               bias_l4;
  logic [SHIFT_CODE_BITS-1:0]         shift_code_l4;
  logic [MEAN_BITS-1:0]               mean_next_l4;
  logic [VAR_FIX_BITS-1:0]            variance_l4;
  logic [SHIFT_BITS-1:0]              ewma_shift_l4;
  logic [ENTRY_INDEX_BITS-1:0]        entry_l4;

  always_ff @(posedge stage_clk[4]) begin
    scaled_high_l4  <= scaled_high_l3;
    scaled_low_l4   <= scaled_low_l3;
    square_high_l4  <= square_high_l3;
    square_cross_l4 <= square_cross_l3;
    square_low_l4   <= square_low_l3;
    bias_l4         <= bias_l3;
    shift_code_l4   <= shift_code_l3;
    mean_next_l4    <= mean_next_l3;
    variance_l4     <= variance_l3;
    ewma_shift_l4   <= ewma_shift_l3;
    entry_l4        <= entry_l3;
  end

  logic signed [PRODUCT_BITS-1:0] product_l4;
  logic [SQUARE_BITS-1:0]         square_l4;

  assign product_l4 = (PRODUCT_BITS'(scaled_high_l4) <<< HALF_BITS)
                    + $signed({{(PRODUCT_BITS-SCALED_LOW_BITS){1'b0}}, scaled_low_l4})
                    + $signed({{(PRODUCT_BITS-BIAS_BITS){1'b0}}, bias_l4});

  assign square_l4 = (SQUARE_BITS'(square_high_l4) << PARTIAL_BITS)
                   + (SQUARE_BITS'(square_cross_l4) << (HALF_BITS + 1))
                   + SQUARE_BITS'(square_low_l4);

  // --------------------------------------------------------------------------
  // L5 requantize and clip, variance error
  // --------------------------------------------------------------------------
  logic signed [PRODUCT_BITS-1:0] product_l5;
  logic [SQUARE_BITS-1:0]         square_l5;
  logic [SHIFT_CODE_BITS-1:0]     shift_code_l5;
  logic [MEAN_BITS-1:0]           mean_next_l5;
  logic [VAR_FIX_BITS-1:0]        variance_l5;
  logic [SHIFT_BITS-1:0]          ewma_shift_l5;
  logic [ENTRY_INDEX_BITS-1:0]    entry_l5;

  always_ff @(posedge stage_clk[5]) begin
    product_l5    <= product_l4;
    square_l5     <= square_l4;
    shift_code_l5 <= shift_code_l4;
    mean_next_l5  <= mean_next_l4;
    variance_l5   <= variance_l4;
    ewma_shift_l5 <= ewma_shift_l4;
    entry_l5      <= entry_l4;
  end

  logic signed [REQUANT_BITS-1:0]   requantized_l5;
  logic signed [CODE_BITS-1:0]      clip_high_l5;
  logic signed [CODE_BITS-1:0]      clip_low_l5;
  logic                             above_l5;
  logic                             below_l5;
  logic [CODE_BITS-1:0]             code_l5;
  logic [VAR_FIX_FRAC_BITS-1:0]     variance_bias_l5;
  logic signed [VAR_ERROR_BITS-1:0] variance_error_l5;

  // R = P x 2^(-sh), rounded half up where sh > 0
  assign requantized_l5 = $signed({product_l5, {PRODUCT_SHIFT{1'b0}}}) >>> shift_code_l5;

  // Clip to C
  assign clip_high_l5 = $signed({1'b0, clip_level});
  assign clip_low_l5  = -clip_high_l5;
  assign above_l5     = requantized_l5 > REQUANT_BITS'(clip_high_l5);
  assign below_l5     = requantized_l5 < REQUANT_BITS'(clip_low_l5);

  always_comb begin
    if (above_l5) begin
      code_l5 = clip_high_l5;
    end else if (below_l5) begin
      code_l5 = clip_low_l5;
    end else begin
      code_l5 = requantized_l5[CODE_BITS-1:0];
    end
  end

  // Delta + r = (q << 16) + 2^(k-1) - V_fix, the rounding term again in
  // the fraction field
  assign variance_bias_l5  = (ewma_shift_l5 == '0) ? '0 : VAR_FIX_FRAC_BITS'(1) << (ewma_shift_l5 - 1'b1);
  assign variance_error_l5 = {1'b0, square_l5, variance_bias_l5} - {1'b0, variance_l5};

  // --------------------------------------------------------------------------
  // L6 output register, variance update
  // --------------------------------------------------------------------------
  logic [CODE_BITS-1:0]             code_l6;
  logic                             clipped_l6;
  logic signed [VAR_ERROR_BITS-1:0] variance_error_l6;
  logic [VAR_FIX_BITS-1:0]          variance_l6;
  logic [MEAN_BITS-1:0]             mean_next_l6;
  logic [SHIFT_BITS-1:0]            ewma_shift_l6;
  logic [ENTRY_INDEX_BITS-1:0]      entry_l6;

  always_ff @(posedge stage_clk[6]) begin
    code_l6           <= code_l5;
    clipped_l6        <= above_l5 || below_l5;
    variance_error_l6 <= variance_error_l5;
    variance_l6       <= variance_l5;
    mean_next_l6      <= mean_next_l5;
    ewma_shift_l6     <= ewma_shift_l5;
    entry_l6          <= entry_l5;
  end

  assign out_valid = valid[OUTPUT_STAGE];
  assign out_code  = code_l6;
  assign out_clip  = clipped_l6;

  logic signed [VAR_ERROR_BITS-1:0] variance_step_l6;
  logic [VAR_FIX_BITS-1:0]          variance_next_l6;

  // V'_fix = V_fix + ((Delta + r) >> k)
  assign variance_step_l6 = variance_error_l6 >>> ewma_shift_l6;
  assign variance_next_l6 = VAR_FIX_BITS'({1'b0, variance_l6} + variance_step_l6);

  // --------------------------------------------------------------------------
  // L7 normalize, coarse steps
  // --------------------------------------------------------------------------
  logic [VAR_FIX_BITS-1:0]     variance_next_l7;
  logic [MEAN_BITS-1:0]        mean_next_l7;
  logic [ENTRY_INDEX_BITS-1:0] entry_l7;

  always_ff @(posedge stage_clk[7]) begin
    variance_next_l7 <= variance_next_l6;
    mean_next_l7     <= mean_next_l6;
    entry_l7         <= entry_l6;
  end

  logic                    zero_l7;
  logic                    lead32_l7;
  logic                    lead16_l7;
  logic                    lead8_l7;
  logic [VAR_FIX_BITS-1:0] step32_l7;
  logic [VAR_FIX_BITS-1:0] step16_l7;
  logic [VAR_FIX_BITS-1:0] step8_l7;

  assign zero_l7   = (variance_next_l7 == '0);
  assign lead32_l7 = (variance_next_l7[VAR_FIX_BITS-1 -: 32] == '0);
  assign step32_l7 = lead32_l7 ? variance_next_l7 << 32 : variance_next_l7;
  assign lead16_l7 = (step32_l7[VAR_FIX_BITS-1 -: 16] == '0);
  assign step16_l7 = lead16_l7 ? step32_l7 << 16 : step32_l7;
  assign lead8_l7  = (step16_l7[VAR_FIX_BITS-1 -: 8] == '0);
  assign step8_l7  = lead8_l7 ? step16_l7 << 8 : step16_l7;

  // --------------------------------------------------------------------------
  // L8 normalize, fine steps
  // --------------------------------------------------------------------------
  logic [ALIGNED_BITS-1:0]     aligned_l8;
  logic [2:0]                  zeros_high_l8;
  logic                        zero_l8;
  logic [MEAN_BITS-1:0]        mean_next_l8;
  logic [ENTRY_INDEX_BITS-1:0] entry_l8;

  // The fine steps move by 7 places at most, so the 21 bits below the
  // aligned field never reach the mantissa and are not stored.
  always_ff @(posedge stage_clk[8]) begin
    aligned_l8    <= ALIGNED_BITS'(step8_l7 >> (VAR_FIX_BITS - ALIGNED_BITS));
    zeros_high_l8 <= {lead32_l7, lead16_l7, lead8_l7};
    zero_l8       <= zero_l7;
    mean_next_l8  <= mean_next_l7;
    entry_l8      <= entry_l7;
  end

  logic                       lead4_l8;
  logic                       lead2_l8;
  logic                       lead1_l8;
  logic [ALIGNED_BITS-1:0]    step4_l8;
  logic [ALIGNED_BITS-1:0]    step2_l8;
  logic [ALIGNED_BITS-1:0]    step1_l8;
  logic [ZERO_COUNT_BITS-1:0] zeros_l8;
  logic [VAR_EXP_BITS-1:0]    exponent_l8;
  logic [VAR_MAN_BITS-1:0]    mantissa_l8;

  assign lead4_l8 = (aligned_l8[ALIGNED_BITS-1 -: 4] == '0);
  assign step4_l8 = lead4_l8 ? aligned_l8 << 4 : aligned_l8;
  assign lead2_l8 = (step4_l8[ALIGNED_BITS-1 -: 2] == '0);
  assign step2_l8 = lead2_l8 ? step4_l8 << 2 : step4_l8;
  assign lead1_l8 = !step2_l8[ALIGNED_BITS-1];
  assign step1_l8 = lead1_l8 ? step2_l8 << 1 : step2_l8;

  // e' = p + 1 = 48 - leading zeros, m' = the bits after the leading one
  assign zeros_l8    = {zeros_high_l8, lead4_l8, lead2_l8, lead1_l8};
  assign exponent_l8 = zero_l8 ? '0 : VAR_EXP_BITS'(VAR_FIX_BITS) - zeros_l8;
  assign mantissa_l8 = VAR_MAN_BITS'(step1_l8 >> (ALIGNED_BITS - 1 - VAR_MAN_BITS));

  // --------------------------------------------------------------------------
  // L9 scale lookup
  // --------------------------------------------------------------------------
  logic [VAR_EXP_BITS-1:0]     exponent_l9;
  logic [VAR_MAN_BITS-1:0]     mantissa_l9;
  logic [MEAN_BITS-1:0]        mean_next_l9;
  logic [ENTRY_INDEX_BITS-1:0] entry_l9;

  always_ff @(posedge stage_clk[9]) begin
    exponent_l9  <= exponent_l8;
    mantissa_l9  <= mantissa_l8;
    mean_next_l9 <= mean_next_l8;
    entry_l9     <= entry_l8;
  end

  logic [SCALE_BITS-1:0] scale_next_l9;

  rsqrt u_rsqrt (
    .exponent     (exponent_l9),
    .mantissa_top (mantissa_l9[VAR_MAN_BITS-1 -: 7]),
    .scale        (scale_next_l9)
  );

  // --------------------------------------------------------------------------
  // L10 write register
  // --------------------------------------------------------------------------
  always_ff @(posedge stage_clk[10]) begin
    write_data  <= {scale_next_l9, exponent_l9, mantissa_l9, mean_next_l9};
    write_entry <= entry_l9;
  end

  assign write_valid = valid[WRITE_STAGE];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // An unknown reset disables the checks, so that the start state before
  // the reset reaches the slice is not judged.
  output_latency : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    out_valid == $past(read_valid, OUTPUT_STAGE)
  );

endmodule
