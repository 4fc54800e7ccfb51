// ============================================================================
// reset_sync.sv - asynchronous-assert reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // Three stages of set/reset flops, kept out of the scan chains
  logic stage1_qn;
  logic stage2_qn;
  logic stage3_qn;

  // The flops have only QN, so the stages alternate between set and reset
  // and the third stage's QN is the released reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage3 (
    .CLK    (clk),
    .D      (stage2_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage3_qn)
  );

  assign rst_sync_n = stage3_qn;

endmodule
