// ============================================================================
// reset_bypass.sv - test-mode bypass of a synchronized reset
// ============================================================================

module reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_sync_n,
  output logic rst_out_n
);

  // Kit cells select the reset. Synthesis built the bypass with a consensus
  // term, through which the raw reset kept a timing arc with test_mode at 0.
  logic functional;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (rst_sync_n),
    .Y  (rst_out_n)
  );

endmodule
