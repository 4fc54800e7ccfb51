// ============================================================================
// regfile_model_tb.sv - directed test of the register file model
// ============================================================================

module regfile_model_tb;

  // ==========================================================================
  // Port clocks driven in a chosen order
  // ==========================================================================
  logic        rclk  = 1'b0;
  logic        wclk  = 1'b0;
  logic        ren   = 1'b0;
  logic [6:0]  raddr = '0;
  logic        wen   = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '1;
  wire  [63:0] rdata;

  fakeregfile_128x64 u_ordered (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // ==========================================================================
  // Port clocks from two clock gates on one clock
  // ==========================================================================
  logic        clk       = 1'b0;
  logic        gate_ren  = 1'b0;
  logic        gate_wen  = 1'b0;
  logic [6:0]  gate_raddr = '0;
  logic [6:0]  gate_waddr = '0;
  logic [63:0] gate_wdata = '0;
  wire         gated_rclk;
  wire         gated_wclk;
  wire  [63:0] gate_rdata;

  ICGx1_ASAP7_75t_R u_read_gate (
    .CLK  (clk),
    .ENA  (gate_ren),
    .SE   (1'b0),
    .GCLK (gated_rclk)
  );

  ICGx1_ASAP7_75t_R u_write_gate (
    .CLK  (clk),
    .ENA  (gate_wen),
    .SE   (1'b0),
    .GCLK (gated_wclk)
  );

  fakeregfile_128x64 u_gated (
    .rclk      (gated_rclk),
    .ren_in    (gate_ren),
    .raddr_in  (gate_raddr),
    .rdata_out (gate_rdata),
    .wclk      (gated_wclk),
    .wen_in    (gate_wen),
    .waddr_in  (gate_waddr),
    .wdata_in  (gate_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  localparam int READ_FIRST  = 0;
  localparam int WRITE_FIRST = 1;

  string case_name   = "";
  int    error_count = 0;
  int    check_count = 0;

  function automatic void check(bit good, string message);
    check_count++;
    if (!good) begin
      error_count++;
      $display("FAIL %s: %s", case_name, message);
    end
  endfunction

  // A two-state build turns an unknown into a constant, so an unknown
  // word is also recognised as one that is neither candidate.
  function automatic bit unknown_word(logic [63:0] value, logic [63:0] first, logic [63:0] second);
    return $isunknown(value) || (value !== first && value !== second);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom} | 64'h1;
  endfunction

  // ==========================================================================
  // Drivers
  // ==========================================================================
  // One cycle of the ordered pair. Only the clocks of the ports in use rise,
  // as behind a clock gate, and #0 sets the order in which they do.
  task automatic cycle(bit read_edge, bit write_edge, int order);
    #1;
    if (order == READ_FIRST) begin
      rclk = read_edge;
      #0;
      wclk = write_edge;
    end else begin
      wclk = write_edge;
      #0;
      rclk = read_edge;
    end
    #1;
    rclk = 1'b0;
    wclk = 1'b0;
  endtask

  task automatic write_word(int row, logic [63:0] data, logic [63:0] mask);
    wen   = 1'b1;
    waddr = 7'(row);
    wdata = data;
    wmask = mask;
    cycle(1'b0, 1'b1, READ_FIRST);
    wen   = 1'b0;
    wdata = random_word();
  endtask

  task automatic read_word(int row);
    ren   = 1'b1;
    raddr = 7'(row);
    cycle(1'b1, 1'b0, READ_FIRST);
    ren   = 1'b0;
  endtask

  task automatic read_and_write(int read_row, int write_row, logic [63:0] data, int order);
    ren   = 1'b1;
    raddr = 7'(read_row);
    wen   = 1'b1;
    waddr = 7'(write_row);
    wdata = data;
    wmask = '1;
    cycle(1'b1, 1'b1, order);
    ren   = 1'b0;
    wen   = 1'b0;
  endtask

  task automatic gated_cycle(bit read, int read_row, bit write, int write_row, logic [63:0] data);
    gate_ren   = read;
    gate_raddr = 7'(read_row);
    gate_wen   = write;
    gate_waddr = 7'(write_row);
    gate_wdata = data;
    #1;
    clk = 1'b1;
    #1;
    clk = 1'b0;
    gate_ren = 1'b0;
    gate_wen = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [63:0] image [128];

  task automatic case_write_read();
    case_name = "write_read";
    for (int row = 0; row < 128; row++) begin
      image[row] = random_word();
      write_word(row, image[row], '1);
    end
    for (int row = 0; row < 128; row += 5) begin
      read_word(row);
      check(rdata === image[row], $sformatf("row %0d reads %h, expected %h", row, rdata, image[row]));
    end

    // A new word replaces the old one
    for (int row = 3; row < 128; row += 17) begin
      image[row] = ~image[row] ^ 64'h0F0F_0000_F0F0_0001;
      write_word(row, image[row], '1);
      read_word(row);
      check(rdata === image[row], $sformatf("row %0d reads %h after a rewrite, expected %h", row,
                                            rdata, image[row]));
    end
  endtask

  task automatic case_masked();
    logic [63:0] data;
    logic [63:0] mask;
    case_name = "masked";
    for (int step = 0; step < 16; step++) begin
      int row;
      row  = (step * 37 + 11) % 128;
      data = random_word();
      mask = step == 0 ? '0 : {$urandom, $urandom};
      write_word(row, data, mask);
      image[row] = (image[row] & ~mask) | (data & mask);
      read_word(row);
      check(rdata === image[row], $sformatf("row %0d mask %h reads %h, expected %h", row, mask,
                                            rdata, image[row]));
    end
  endtask

  task automatic case_same_row(int order);
    logic [63:0] data;
    case_name = order == READ_FIRST ? "same_row_read_first" : "same_row_write_first";
    for (int row = 5; row < 128; row += 29) begin
      data = random_word();
      read_and_write(row, row, data, order);
      check(unknown_word(rdata, image[row], data),
            $sformatf("row %0d read and written on one edge reads %h, old %h, new %h", row, rdata,
                      image[row], data));
      image[row] = data;
      read_word(row);
      check(rdata === image[row], $sformatf("row %0d reads %h after the collision, expected %h",
                                            row, rdata, image[row]));
    end
  endtask

  task automatic case_other_row(int order);
    logic [63:0] data;
    case_name = order == READ_FIRST ? "other_row_read_first" : "other_row_write_first";
    for (int row = 2; row < 128; row += 23) begin
      int written;
      written = (row + 1 + 3 * order) % 128;
      data    = random_word();
      read_and_write(row, written, data, order);
      check(rdata === image[row], $sformatf("row %0d reads %h beside a write of row %0d, expected %h",
                                            row, rdata, written, image[row]));
      image[written] = data;
      read_word(written);
      check(rdata === image[written], $sformatf("row %0d reads %h after its write, expected %h",
                                                written, rdata, image[written]));
    end
  endtask

  task automatic case_gated();
    logic [63:0] gate_image [128];
    logic [63:0] data;
    case_name = "gated_clocks";
    for (int row = 0; row < 128; row++) begin
      gate_image[row] = random_word();
      gated_cycle(1'b0, 0, 1'b1, row, gate_image[row]);
    end
    for (int row = 0; row < 120; row += 17) begin
      data = random_word();
      gated_cycle(1'b1, row, 1'b1, row, data);
      check(unknown_word(gate_rdata, gate_image[row], data),
            $sformatf("row %0d read and written through the gates reads %h, old %h, new %h", row,
                      gate_rdata, gate_image[row], data));
      gate_image[row] = data;
      data = random_word();
      gated_cycle(1'b1, row, 1'b1, row + 8, data);
      check(gate_rdata === gate_image[row],
            $sformatf("row %0d reads %h beside a write of row %0d, expected %h", row, gate_rdata,
                      row + 8, gate_image[row]));
      gate_image[row + 8] = data;
      gated_cycle(1'b1, row + 8, 1'b0, 0, random_word());
      check(gate_rdata === gate_image[row + 8],
            $sformatf("row %0d reads %h after its write, expected %h", row + 8, gate_rdata,
                      gate_image[row + 8]));
    end
  endtask

  task automatic case_no_read();
    logic [63:0] held;
    case_name = "ren_low";
    for (int row = 1; row < 128; row += 31) begin
      read_word(row);
      held = rdata;
      check(held === image[row], $sformatf("row %0d reads %h, expected %h", row, held, image[row]));

      // Writes of this and other rows leave the output alone
      image[row] = random_word();
      write_word(row, image[row], '1);
      write_word((row + 64) % 128, random_word(), '1);
      check(rdata === held, $sformatf("output of row %0d moved to %h between read edges", row, rdata));

      // A read edge without a read
      ren   = 1'b0;
      raddr = 7'(row);
      cycle(1'b1, 1'b0, READ_FIRST);
      check(unknown_word(rdata, held, image[row]),
            $sformatf("edge with ren low after row %0d gives %h, old %h, row %h", row, rdata, held,
                      image[row]));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  int seed = 7;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_write_read();
    case_masked();
    case_same_row(READ_FIRST);
    case_same_row(WRITE_FIRST);
    case_other_row(READ_FIRST);
    case_other_row(WRITE_FIRST);
    case_no_read();
    case_gated();

    $display("%0d checks, %0d failed", check_count, error_count);
    if (error_count != 0 || check_count < 100) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
