// ============================================================================
// four_state_cells.v - kit cell models beyond the bench's for the RTL run
// ============================================================================

// Tie to the supply
module TIEHIx1_ASAP7_75t_R (
  output wire H
);

  assign H = 1'b1;

endmodule
