// ============================================================================
// four_state_tb.sv - control outputs known after the resets
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  import ctn_pkg::*;

  localparam int PERIOD_PS     = 889;
  localparam int CORE_RESET    = 16;
  localparam int AXI_RESET     = 8;
  localparam int SETTLE        = 10;
  localparam int PHASE_CYCLES  = 120;
  localparam int CONTROLS      = 8;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                       clk;
  logic                       rst_n;
  logic                       axi_aclk;
  logic                       axi_aresetn;

  logic                       det_valid;
  logic                       det_ready;
  logic [DET_BITS-1:0]        det_data;
  logic                       det_sof;

  logic                       tile_valid;
  logic                       tile_ready;
  logic [TILE_BITS-1:0]       tile_data;
  logic                       tile_last;

  logic                       s_axi_awvalid;
  logic                       s_axi_awready;
  logic [AXI_ADDR_BITS-1:0]   s_axi_awaddr;
  logic                       s_axi_wvalid;
  logic                       s_axi_wready;
  logic [AXI_DATA_BITS-1:0]   s_axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb;
  logic                       s_axi_bvalid;
  logic                       s_axi_bready;
  logic [1:0]                 s_axi_bresp;
  logic                       s_axi_arvalid;
  logic                       s_axi_arready;
  logic [AXI_ADDR_BITS-1:0]   s_axi_araddr;
  logic                       s_axi_rvalid;
  logic                       s_axi_rready;
  logic [AXI_DATA_BITS-1:0]   s_axi_rdata;
  logic [1:0]                 s_axi_rresp;

  logic                       scan_en;
  logic                       test_mode;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  tobago_ctn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .det_sof       (det_sof),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_data     (tile_data),
    .tile_last     (tile_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every axi_aclk rising edge falls in the time step of a clk rising edge.
  int cycle = 0;

  initial begin
    clk      = 1'b0;
    axi_aclk = 1'b0;
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
      clk      = 1'b1;
      axi_aclk = ~axi_aclk;
      #((PERIOD_PS / 2) * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================
  // Inputs change a quarter period after a rising edge. Valids are held until
  // taken, and no write is issued, since the statistics SRAMs are unknown
  // until software fills them.
  bit traffic = 1'b0;

  initial begin
    det_valid     = 1'b0;
    det_data      = '0;
    det_sof       = 1'b0;
    tile_ready    = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
  end

  always @(posedge clk) begin
    #((PERIOD_PS / 4) * 1ps);
    if (traffic) begin
      if (!det_valid || det_ready) begin
        det_valid = 1'($urandom);
        det_sof   = 1'($urandom);
        for (int word = 0; word < DET_BITS / 32; word++) begin
          det_data[word * 32 +: 32] = $urandom;
        end
      end
      tile_ready = 1'($urandom);
      scan_in    = SCAN_CHAINS'($urandom);
    end
  end

  always @(posedge axi_aclk) begin
    #((PERIOD_PS / 4) * 1ps);
    if (traffic) begin
      if (!s_axi_arvalid || s_axi_arready) begin
        s_axi_arvalid = 1'($urandom);
        s_axi_araddr  = AXI_ADDR_BITS'($urandom) & ~AXI_ADDR_BITS'(3);
      end
      s_axi_rready = 1'($urandom);
      s_axi_bready = 1'($urandom);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both resets at their minimum lengths from the unknown start, then each
  // alone. Assertion and release fall between clock edges.
  bit checking    = 1'b0;
  int check_start = 0;

  initial begin
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    #((PERIOD_PS / 4) * 1ps);
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    #((PERIOD_PS / 4) * 1ps);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    $display("released both resets at cycle %0d", cycle);

    repeat (SETTLE) @(posedge clk);
    checking    = 1'b1;
    check_start = cycle;
    traffic     = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk);

    #((PERIOD_PS / 4) * 1ps);
    rst_n = 1'b0;
    repeat (CORE_RESET) @(posedge clk);
    #((PERIOD_PS / 4) * 1ps);
    rst_n = 1'b1;
    $display("released the core reset at cycle %0d", cycle);
    repeat (PHASE_CYCLES) @(posedge clk);

    @(posedge axi_aclk);
    #((PERIOD_PS / 4) * 1ps);
    axi_aresetn = 1'b0;
    repeat (AXI_RESET) @(posedge axi_aclk);
    #((PERIOD_PS / 4) * 1ps);
    axi_aresetn = 1'b1;
    $display("released the AXI reset at cycle %0d", cycle);
    repeat (PHASE_CYCLES) @(posedge clk);

    report();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Control outputs are read at every falling edge of clk.
  logic [CONTROLS-1:0] controls;
  int                  unknown_cycles [CONTROLS];
  int                  first_unknown  [CONTROLS];
  int                  last_unknown = -1;
  int                  reads_answered = 0;

  // scan_out shows the last flop of each chain, whose functional value is
  // not specified, so it is not among the control outputs.
  assign controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                     tile_last, tile_valid, det_ready};

  function automatic string control_name(int index);
    string names [8] = '{"det_ready", "tile_valid", "tile_last", "s_axi_awready", "s_axi_wready",
                         "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
    return names[index];
  endfunction

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index]  = -1;
    end
  end

  always @(posedge axi_aclk) begin
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      reads_answered++;
    end
  end

  always @(negedge clk) begin
    if ($isunknown(controls)) begin
      last_unknown = cycle;
    end
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end
  end

  task automatic report();
    int failures = 0;
    $display("checked cycles %0d to %0d, last unknown control in cycle %0d, %0d reads answered",
             check_start, cycle, last_unknown, reads_answered);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        failures++;
        $display("FAIL %s unknown in %0d cycles, first in cycle %0d", control_name(index),
                 unknown_cycles[index], first_unknown[index]);
      end
    end
    if (failures != 0) begin
      $display("FOUR STATE FAIL: %0d control outputs unknown after reset", failures);
      $error("control outputs unknown after reset");
    end else begin
      $display("FOUR STATE PASS: %0d control outputs known in every checked cycle", CONTROLS);
    end
  endtask

endmodule
