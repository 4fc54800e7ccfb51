// ============================================================================
// lp_tile_reset_check.sv - tile data cleared by every core reset
// ============================================================================

// The transpose registers are cleared through their gate enables during
// reset, and the output register loads them while no word is ready. From
// each reset to the first valid word the tile data must therefore read
// zero, also when the reset came in traffic with a tile in the registers.
// Inputs are sampled at the falling edge, when the rising edge's updates
// have all been made.
module lp_tile_reset_check (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          tile_valid,
  input logic [ctn_pkg::TILE_BITS-1:0] tile_data
);

  bit cleared = 1'b0;
  int resets  = 0;
  int checked = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (!cleared) begin
        resets++;
      end
      cleared = 1'b1;
    end else if (tile_valid === 1'b1) begin
      cleared = 1'b0;
    end else if (cleared) begin
      checked++;
      if (tile_data !== '0) begin
        $display("BENCH FAIL: tile data %h after reset %0d with no valid word (at %0t)", tile_data, resets,
                 $realtime);
        $fatal(1, "tile data not cleared by reset %0d", resets);
      end
    end
  end

  final begin
    if ($test$plusargs("tile_reset_summary")) begin
      $display("tile reset check: %0d resets, %0d cycles checked", resets, checked);
    end
  end

endmodule

bind tile_reader lp_tile_reset_check u_tile_reset_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .tile_valid (tile_valid),
  .tile_data  (tile_data)
);
