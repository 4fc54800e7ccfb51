// ============================================================================
// regfile_128x64.sv - statistics register file with gated port clocks
// ============================================================================

module regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,

  // Read port
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] rdata,

  // Write port
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;
  logic mask_high;

  // Port clocks
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // An entry is always written whole, so one tie cell holds every mask
  // bit. The layout places it at the foot of the macro's pin gap.
  (* keep *)
  TIEHIx1_ASAP7_75t_R u_mask_tie (
    .H (mask_high)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (wdata),
    .wmask_in  ({64{mask_high}})
  );

endmodule
