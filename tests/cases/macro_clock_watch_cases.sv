// ============================================================================
// macro_clock_watch_cases.sv - faulty macro clocks for the clock watch
// ============================================================================

// Stand-ins of the two design levels, each with one macro
module ctn_slice (
  input wire clk,
  input wire gated_clk,
  input wire ce
);

`ifndef NO_MACROS
  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (1'b0),
    .addr_in (8'd0),
    .wd_in   (64'd0),
    .rd_out  ()
  );
`endif

endmodule

module tobago_ctn (
  input wire       clk,
  input wire [1:0] gated_clk,
  input wire [1:0] ce
);

  ctn_slice u_slice0 (
    .clk       (clk),
    .gated_clk (gated_clk[0]),
    .ce        (ce[0])
  );

`ifndef NO_MACROS
  fakeram7_256x256 u_macro (
    .clk     (gated_clk[1]),
    .ce_in   (ce[1]),
    .we_in   (1'b0),
    .addr_in (8'd0),
    .wd_in   (256'd0),
    .rd_out  ()
  );
`endif

endmodule

module macro_clock_watch_cases;

  // ==========================================================================
  // Clock, enables and gates
  // ==========================================================================
  logic       clk       = 1'b0;
  logic [1:0] ce        = 2'b00;
  logic [1:0] gate_open = 2'b00;
  logic [1:0] stuck_on  = 2'b00;
  logic [1:0] stuck_off = 2'b00;
  logic [1:0] glitch    = 2'b00;
  logic [1:0] gated_clk;
  int         cycle     = 0;

  // Read before any process starts, since both initial blocks need it
  function automatic string case_name();
    string name;
    name = "pass";
    void'($value$plusargs("case=%s", name));
    return name;
  endfunction

  string name = case_name();

  tobago_ctn dut (
    .clk       (clk),
    .gated_clk (gated_clk),
    .ce        (ce)
  );

  // A macro outside both design levels has no design clock to count against
`ifdef STRAY_MACRO
  fakeram_256x64 u_stray (
    .clk     (clk),
    .ce_in   (1'b0),
    .we_in   (1'b0),
    .addr_in (8'd0),
    .wd_in   (64'd0),
    .rd_out  ()
  );
`endif

  always @(clk or ce) begin
    if (!clk) begin
      gate_open = ce;
    end
  end

  assign gated_clk = {2{clk}} & (gate_open | stuck_on) & ~stuck_off & ~glitch;

  initial begin
    if (name != "still") begin
      forever begin
        #5;
        clk = 1'b1;
        #5;
        clk = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  // The enables change a quarter cycle after the rising edge. Each fault is
  // set there in cycle 40 on one of the two macros and held to the falling
  // edge of the next cycle, or for one cycle for the late edge.
  task automatic step();
    @(posedge clk);
    #2.5;
  endtask

  task automatic end_fault(bit late);
    if (late) begin
      step();
    end else begin
      @(negedge clk);
      @(negedge clk);
    end
    stuck_on  = 2'b00;
    stuck_off = 2'b00;
  endtask

  initial begin
    if (name == "still") begin
      #1000;
      $finish;
    end
    if (name == "blind") begin
      ce[0] = 1'bx;
    end
    repeat (100) begin
      step();
      ce[1] = 1'($urandom);
      if (name != "blind") begin
        ce[0] = 1'($urandom);
      end
      if (cycle == 40) begin
        case (name)
          "extra": begin
            ce[1]       = 1'b0;
            stuck_on[1] = 1'b1;
            end_fault(1'b0);
          end
          "missing": begin
            ce[0]        = 1'b1;
            stuck_off[0] = 1'b1;
            end_fault(1'b0);
          end
          "late": begin
            ce[0]        = 1'b1;
            stuck_off[0] = 1'b1;
            end_fault(1'b1);
          end
          "double": begin
            ce[1] = 1'b1;
            step();
            glitch[1] = 1'b1;
            #1;
            glitch[1] = 1'b0;
          end
          "unknown": ce[0] = 1'bx;
          default:   ;
        endcase
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
