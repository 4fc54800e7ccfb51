// ============================================================================
// fakeregfile_128x64.v - two-port statistics register file model
// ============================================================================

// A write replaces the bits selected by the mask. Read data holds between
// read clock edges, and an edge without a read makes it unknown.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Edge counts of each port, and the counts at its last falling edge
  integer    read_count;
  integer    read_closed;
  integer    write_count;
  integer    write_closed;

  // Last access of each port
  reg        read_on;
  reg  [6:0] read_row;
  reg        write_on;
  reg  [6:0] write_row;

  // Output word, the read that gave it and a read spoiled by a write
  reg [63:0] read_word;
  integer    read_stamp;
  integer    spoil_stamp;

  integer    row;
  integer    index;
  reg [63:0] word;

  initial begin
    read_count   = 0;
    read_closed  = 0;
    write_count  = 0;
    write_closed = 0;
    read_stamp   = 0;
    spoil_stamp  = -1;
  end

  // A read and a write of one row in one high phase of their clocks give an
  // unknown word. Each port checks whether the other has opened a phase that
  // is still high, so that the outcome does not depend on which edge is
  // evaluated first. The stamps change with the word, after every process
  // at the edge has sampled the output.
  assign rdata_out = spoil_stamp == read_stamp ? {64{1'bx}} : read_word;

  always @(negedge rclk) begin
    read_closed = read_count;
  end

  always @(negedge wclk) begin
    write_closed = write_count;
  end

  always @(posedge rclk) begin
    read_count = read_count + 1;
    read_on    = ren_in !== 1'b0;
    read_row   = raddr_in;
    read_stamp <= read_count;
    if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
      read_word <= {64{1'bx}};
    end else if (wclk === 1'b1 && write_count != write_closed && write_on &&
                 (^write_row === 1'bx || write_row == raddr_in)) begin
      read_word <= {64{1'bx}};
    end else begin
      read_word <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    write_count = write_count + 1;
    write_on    = wen_in !== 1'b0 && |wmask_in !== 1'b0;
    write_row   = waddr_in;

    // Write
    if (write_on && ^waddr_in === 1'bx) begin
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] = {64{1'bx}};
      end
    end else if (write_on) begin
      word = mem[waddr_in];
      for (index = 0; index < 64; index = index + 1) begin
        if (wen_in === 1'b1 && wmask_in[index] === 1'b1) begin
          word[index] = wdata_in[index];
        end else if (wmask_in[index] !== 1'b0) begin
          word[index] = 1'bx;
        end
      end
      mem[waddr_in] = word;
    end

    // Read already made in this phase
    if (rclk === 1'b1 && read_count != read_closed && write_on && read_on &&
        (^waddr_in === 1'bx || ^read_row === 1'bx || read_row == waddr_in)) begin
      spoil_stamp <= read_count;
    end
  end

endmodule
