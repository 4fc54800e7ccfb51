// ============================================================================
// rsqrt.sv - scale lookup for the updated variance
// ============================================================================

module rsqrt
  import ctn_pkg::*;
  import rsqrt_table_pkg::*;
(
  input  logic [VAR_EXP_BITS-1:0] exponent,
  input  logic [6:0]              mantissa_top,
  output logic [SCALE_BITS-1:0]   scale
);

  localparam logic [SCALE_BITS-1:0] ZERO_VARIANCE_SCALE = SCALE_BITS'(255);

  logic [7:0] index;

  assign index = {exponent[0], mantissa_top};
  assign scale = (exponent == '0) ? ZERO_VARIANCE_SCALE : SCALE_TABLE[index];

endmodule
