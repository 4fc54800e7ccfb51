// ============================================================================
// axil_slave.sv - AXI4-Lite slave and request to the core domain
// ============================================================================

module axil_slave
  import ctn_pkg::*;
(
  input  logic                       axi_clk,
  input  logic                       axi_rst_n,
  input  logic                       core_rst_n,
  input  logic                       core_sync_n,

  // AXI4-Lite
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]   s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]   s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]   s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  // Request to the core domain
  output logic                       request,
  output logic                       command_write,
  output logic [AXI_ADDR_BITS-1:0]   command_address,
  output logic [AXI_DATA_BITS-1:0]   command_data,
  output logic [AXI_DATA_BITS/8-1:0] command_strobe,
  input  logic                       acknowledge,
  input  logic                       core_free,
  input  logic                       response_error,
  input  logic [AXI_DATA_BITS-1:0]   response_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // The core signals are registers of core_clk. Every axi_clk edge falls on
  // a core_clk edge, so they are sampled here without a synchronizer, and
  // the handshake uses levels because a core pulse can fall between edges.

  // --------------------------------------------------------------------------
  // Address and data holding
  // --------------------------------------------------------------------------
  logic                       aw_take;
  logic                       w_take;
  logic                       ar_take;
  logic                       aw_held;
  logic                       w_held;
  logic                       ar_held;
  logic [AXI_ADDR_BITS-1:0]   aw_address;
  logic [AXI_ADDR_BITS-1:0]   ar_address;
  logic [AXI_DATA_BITS-1:0]   w_data;
  logic [AXI_DATA_BITS/8-1:0] w_strobe;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take  = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_address <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data   <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= s_axi_araddr;
    end
  end

  // --------------------------------------------------------------------------
  // Transaction control
  // --------------------------------------------------------------------------
  // A transaction that was partly or wholly taken while the core was in
  // reset is answered SLVERR without reaching the core.
  logic write_waiting;
  logic read_waiting;
  logic slave_idle;
  logic write_start;
  logic read_start;
  logic write_fails;
  logic read_fails;
  logic write_aborted;
  logic read_aborted;
  logic request_done;
  logic request_fails;

  assign write_waiting = aw_held && w_held;
  assign read_waiting  = ar_held && !write_waiting;
  assign slave_idle    = !request && !s_axi_bvalid && !s_axi_rvalid;
  assign write_fails   = write_aborted || !core_rst_n;
  assign read_fails    = read_aborted || !core_rst_n;
  assign write_start   = slave_idle && write_waiting && (write_fails || core_free);
  assign read_start    = slave_idle && read_waiting && (read_fails || core_free);
  assign request_done  = request && acknowledge;
  assign request_fails = request && !acknowledge && !core_rst_n;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      write_aborted <= 1'b0;
      read_aborted  <= 1'b0;
      request       <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (write_start) begin
        aw_held <= 1'b0;
      end

      if (w_take) begin
        w_held <= 1'b1;
      end else if (write_start) begin
        w_held <= 1'b0;
      end

      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (read_start) begin
        ar_held <= 1'b0;
      end

      if (write_start) begin
        write_aborted <= 1'b0;
      end else if (!core_rst_n && (aw_held || w_held)) begin
        write_aborted <= 1'b1;
      end

      if (read_start) begin
        read_aborted <= 1'b0;
      end else if (!core_rst_n && ar_held) begin
        read_aborted <= 1'b1;
      end

      if ((write_start && !write_fails) || (read_start && !read_fails)) begin
        request <= 1'b1;
      end else if (request_done || request_fails) begin
        request <= 1'b0;
      end
    end
  end

  // Command, held while the request is up
  always_ff @(posedge axi_clk) begin
    if (write_start) begin
      command_write   <= 1'b1;
      command_address <= aw_address;
      command_data    <= w_data;
      command_strobe  <= w_strobe;
    end else if (read_start) begin
      command_write   <= 1'b0;
      command_address <= ar_address;
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  logic respond_write;
  logic respond_read;
  logic respond_error;

  assign respond_write = (write_start && write_fails) || ((request_done || request_fails) && command_write);
  assign respond_read  = (read_start && read_fails) || ((request_done || request_fails) && !command_write);
  assign respond_error = !request_done || response_error;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= RESP_OKAY;
      s_axi_rdata  <= '0;
    end else begin
      if (respond_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= respond_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (respond_read) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= respond_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata  <= respond_error ? '0 : response_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready outputs
  // --------------------------------------------------------------------------
  // Readies are registered, so each looks at the state of the next cycle.
  // They are high only while the slave is idle, that channel is empty and
  // neither domain is in reset.
  //
  // The registers fall one AXI edge after a reset reaches the logic behind
  // them, so each port is also masked. axi_rst_n masks the AXI reset from
  // the edge at which it clears the slave. The core's logic takes its reset
  // at the third core_clk edge after rst_n falls, from its second reset flop,
  // which a port of axi_clk cannot wait for: that flop may change between
  // two AXI edges. core_up takes the core synchronizer's output, which the
  // first of the core's two reset flops takes at the same edge, at every AXI
  // edge, so the readies are low from the first AXI edge at or after the
  // core's reset edge, and the mask changes only at AXI edges.
  logic core_up;
  logic ready_mask;
  logic awready_q;
  logic wready_q;
  logic arready_q;

  always_ff @(posedge axi_clk) begin
    core_up <= core_sync_n;
  end

  assign ready_mask    = axi_rst_n && core_up;
  assign s_axi_awready = awready_q && ready_mask;
  assign s_axi_wready  = wready_q && ready_mask;
  assign s_axi_arready = arready_q && ready_mask;

  logic request_next;
  logic bvalid_next;
  logic rvalid_next;
  logic aw_free_next;
  logic w_free_next;
  logic ar_free_next;
  logic accepting;

  assign request_next = (request && !request_done && !request_fails)
                      || (write_start && !write_fails)
                      || (read_start && !read_fails);
  assign bvalid_next  = respond_write || (s_axi_bvalid && !s_axi_bready);
  assign rvalid_next  = respond_read || (s_axi_rvalid && !s_axi_rready);
  assign aw_free_next = !(aw_held || aw_take) || write_start;
  assign w_free_next  = !(w_held || w_take) || write_start;
  assign ar_free_next = !(ar_held || ar_take) || read_start;
  assign accepting    = core_rst_n && !request_next && !bvalid_next && !rvalid_next;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= accepting && aw_free_next;
      wready_q  <= accepting && w_free_next;
      arready_q <= accepting && ar_free_next;
    end
  end

endmodule
