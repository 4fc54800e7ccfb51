// ============================================================================
// sim_report_fire.sv - an assertion that fails at 100 ns
// ============================================================================
// Added as a second top to a simulation, it must fail the run.
`timescale 1ns/1ps

module sim_report_fire;

  initial begin
    #100;
    must_fire : assert (1'b0);
  end

endmodule
