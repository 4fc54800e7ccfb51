// ============================================================================
// corner_turn.sv - corner-turn macros, access arbitration and beam flags
// ============================================================================

module corner_turn
  import ctn_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  rst_n,

  // Row writes from the packer
  input  logic                                                  write_valid,
  input  logic                                                  write_half,
  input  logic [$clog2(SAMPLES_PER_BLOCK)-1:0]                  write_sample,
  input  logic [CT_ROW_BITS-1:0]                                write_row,
  input  logic [CT_WIDTH-1:0]                                   write_data,

  // Quad reads from the tile reader
  input  logic                                                  read_request,
  input  logic                                                  read_half,
  input  logic [CT_ROW_BITS-1:0]                                read_row,
  output logic                                                  read_granted,
  output logic [CT_HALVES-1:0][SAMPLES_PER_BLOCK-1:0][CT_WIDTH-1:0] read_data,

  // Beam flags
  input  logic                                                  beam_done,
  input  logic                                                  beam_done_half,
  input  logic [BEAM_BITS-1:0]                                  beam_done_beam,
  output logic [CT_HALVES-1:0][BEAMS-1:0]                       beam_flag
);

  localparam int QUAD_BITS   = $clog2(QUADS_PER_BEAM);
  localparam int SAMPLE_BITS = $clog2(SAMPLES_PER_BLOCK);

  localparam logic [SAMPLE_BITS-1:0] LAST_SAMPLE = SAMPLE_BITS'(SAMPLES_PER_BLOCK - 1);

  // --------------------------------------------------------------------------
  // Access arbitration
  // --------------------------------------------------------------------------
  // A write goes first on its half. The read then goes out in the next
  // cycle, which has no write to that half because a half takes at most
  // one write in four cycles.
  logic [CT_HALVES-1:0]                         write_here;
  logic [CT_HALVES-1:0][SAMPLES_PER_BLOCK-1:0]  macro_enable;
  logic [CT_HALVES-1:0][SAMPLES_PER_BLOCK-1:0]  macro_write;
  logic [CT_HALVES-1:0][CT_ROW_BITS-1:0]        macro_address;

  assign read_granted = read_request && !write_here[read_half];

  for (genvar h = 0; h < CT_HALVES; h++) begin : g_half
    assign write_here[h]    = write_valid && write_half == 1'(h);
    assign macro_address[h] = write_here[h] ? write_row : read_row;

    for (genvar t = 0; t < SAMPLES_PER_BLOCK; t++) begin : g_sample
      assign macro_write[h][t]  = write_here[h] && write_sample == SAMPLE_BITS'(t);
      assign macro_enable[h][t] = macro_write[h][t] || (read_granted && read_half == 1'(h));
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // M[h][t] holds sample t of the blocks of half h.
  sram_256x256 u_ct_h0_t0 (
    .clk    (clk),
    .enable (macro_enable[0][0]),
    .write  (macro_write[0][0]),
    .addr   (macro_address[0]),
    .wdata  (write_data),
    .rdata  (read_data[0][0])
  );

  sram_256x256 u_ct_h0_t1 (
    .clk    (clk),
    .enable (macro_enable[0][1]),
    .write  (macro_write[0][1]),
    .addr   (macro_address[0]),
    .wdata  (write_data),
    .rdata  (read_data[0][1])
  );

  sram_256x256 u_ct_h0_t2 (
    .clk    (clk),
    .enable (macro_enable[0][2]),
    .write  (macro_write[0][2]),
    .addr   (macro_address[0]),
    .wdata  (write_data),
    .rdata  (read_data[0][2])
  );

  sram_256x256 u_ct_h0_t3 (
    .clk    (clk),
    .enable (macro_enable[0][3]),
    .write  (macro_write[0][3]),
    .addr   (macro_address[0]),
    .wdata  (write_data),
    .rdata  (read_data[0][3])
  );

  sram_256x256 u_ct_h1_t0 (
    .clk    (clk),
    .enable (macro_enable[1][0]),
    .write  (macro_write[1][0]),
    .addr   (macro_address[1]),
    .wdata  (write_data),
    .rdata  (read_data[1][0])
  );

  sram_256x256 u_ct_h1_t1 (
    .clk    (clk),
    .enable (macro_enable[1][1]),
    .write  (macro_write[1][1]),
    .addr   (macro_address[1]),
    .wdata  (write_data),
    .rdata  (read_data[1][1])
  );

  sram_256x256 u_ct_h1_t2 (
    .clk    (clk),
    .enable (macro_enable[1][2]),
    .write  (macro_write[1][2]),
    .addr   (macro_address[1]),
    .wdata  (write_data),
    .rdata  (read_data[1][2])
  );

  sram_256x256 u_ct_h1_t3 (
    .clk    (clk),
    .enable (macro_enable[1][3]),
    .write  (macro_write[1][3]),
    .addr   (macro_address[1]),
    .wdata  (write_data),
    .rdata  (read_data[1][3])
  );

  // --------------------------------------------------------------------------
  // Beam flags
  // --------------------------------------------------------------------------
  // A flag is set by the last row of a beam in the last sample and cleared
  // when the reader has captured the beam's last quad.
  logic                   beam_complete;
  logic [BEAM_BITS-1:0]   write_beam;

  assign write_beam    = write_row[QUAD_BITS +: BEAM_BITS];
  assign beam_complete = write_valid && write_sample == LAST_SAMPLE && write_row[QUAD_BITS-1:0] == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_flag <= '0;
    end else begin
      if (beam_done) begin
        beam_flag[beam_done_half][beam_done_beam] <= 1'b0;
      end
      if (beam_complete) begin
        beam_flag[write_half][write_beam] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  logic read_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
    end else begin
      read_held <= read_request && !read_granted;
    end
  end

  for (genvar h = 0; h < CT_HALVES; h++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(write_here[h] && read_granted && read_half == 1'(h)))
          else $error("corner-turn half %0d sees a read and a write in one cycle", h);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!read_held || read_granted)
        else $error("held quad read did not go out in the next cycle");
      assert (!(beam_done && !beam_flag[beam_done_half][beam_done_beam]))
        else $error("beam read without its flag");
    end
  end

endmodule
