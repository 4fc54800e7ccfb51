// ============================================================================
// stat_banks.sv - statistics banks, arbitration and access port
// ============================================================================

module stat_banks
  import ctn_pkg::*;
(
  // Clock and reset
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 run,

  // Lane reads
  input  logic [LANES-1:0]                     read_valid,
  input  logic [LANES-1:0][ENTRY_INDEX_BITS-1:0] read_entry,
  output logic [LANES-1:0][ENTRY_BITS-1:0]     read_data,

  // Lane writes
  input  logic [LANES-1:0]                     write_valid,
  input  logic [LANES-1:0][ENTRY_INDEX_BITS-1:0] write_entry,
  input  logic [LANES-1:0][ENTRY_BITS-1:0]     write_data,

  // Statistics access
  input  logic                                 st_req,
  input  logic                                 st_write,
  input  logic [ST_ADDR_BITS-1:0]              st_addr,
  input  logic [ENTRY_BITS-1:0]                st_wdata,
  output logic [ENTRY_BITS-1:0]                st_rdata,
  output logic                                 st_done
);

  localparam int BANKS     = LANES * BANKS_PER_LANE;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // --------------------------------------------------------------------------
  // Access port
  // --------------------------------------------------------------------------
  logic                        st_accept;
  logic [ST_ADDR_BITS-1:0]     st_address;
  logic                        st_read;
  logic                        st_capture;
  logic [LANE_BITS-1:0]        st_capture_lane;
  logic                        st_issued;
  logic                        st_waiting;
  logic [ENTRY_INDEX_BITS-1:0] st_index;
  logic [LANE_BITS-1:0]        st_lane;
  logic [LANE_BITS-1:0]        st_port_lane;
  logic                        st_clk;

  // The run bit locks the port, so that a request can never meet a lane
  // access on a bank. The request still completes with st_done.
  assign st_accept = st_req && !run;

  always_ff @(posedge clk) begin
    if (reset) begin
      st_read    <= 1'b0;
      st_capture <= 1'b0;
      st_issued  <= 1'b0;
      st_waiting <= 1'b0;
      st_done    <= 1'b0;
    end else begin
      st_read    <= st_accept && !st_write;
      st_capture <= st_read;
      st_issued  <= st_req;
      st_waiting <= st_issued;
      st_done    <= st_waiting;
    end
  end

  always_ff @(posedge clk) begin
    st_address      <= st_addr;
    st_capture_lane <= st_lane;
  end

  assign st_index     = st_address[ENTRY_INDEX_BITS-1:0];
  assign st_lane      = LANE_BITS'(st_address >> ENTRY_INDEX_BITS);
  assign st_port_lane = LANE_BITS'(st_addr >> ENTRY_INDEX_BITS);

  clock_gate u_st_gate (
    .clk       (clk),
    .enable    (st_capture),
    .scan_en   (scan_en),
    .gated_clk (st_clk)
  );

  always_ff @(posedge st_clk) begin
    st_rdata <= read_data[st_capture_lane];
  end

  // --------------------------------------------------------------------------
  // Lanes and bank ports
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                    bank_enable;
  logic [BANKS-1:0]                    bank_write;
  logic [BANKS-1:0][STAT_ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][ENTRY_BITS-1:0]    bank_wdata;
  logic [BANKS-1:0][ENTRY_BITS-1:0]    bank_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic                        st_here;
    logic                        read_request;
    logic [ENTRY_INDEX_BITS-1:0] read_index;
    logic [BANK_SEL_BITS-1:0]    read_select;
    logic                        write_blocked;
    logic                        st_load;
    logic                        hold_load;
    logic                        hold_valid;
    logic [ENTRY_INDEX_BITS-1:0] hold_entry;
    logic [ENTRY_BITS-1:0]       hold_data;
    logic                        hold_clk;

    // Read of the lane or of the access port
    assign st_here      = st_read && (st_lane == LANE_BITS'(lane));
    assign read_request = read_valid[lane] || st_here;
    assign read_index   = st_here ? st_index : read_entry[lane];

    always_ff @(posedge clk) begin
      read_select <= read_index[BANK_SEL_BITS-1:0];
    end

    assign read_data[lane] = bank_rdata[lane*BANKS_PER_LANE + int'(read_select)];

    // A write that meets the read on its bank waits one cycle
    assign write_blocked = write_valid[lane] && read_request
                        && (write_entry[lane][BANK_SEL_BITS-1:0] == read_index[BANK_SEL_BITS-1:0]);
    assign st_load       = st_accept && st_write && (st_port_lane == LANE_BITS'(lane));
    assign hold_load     = write_blocked || st_load;

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid <= 1'b0;
      end else begin
        hold_valid <= hold_load;
      end
    end

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    // An access-port write enters through the hold register
    always_ff @(posedge hold_clk) begin
      hold_entry <= st_load ? st_addr[ENTRY_INDEX_BITS-1:0] : write_entry[lane];
      hold_data  <= st_load ? st_wdata : write_data[lane];
    end

    // An unknown reset disables the checks
    st_meets_lane_read : assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      !(st_here && read_valid[lane])
    );

    st_meets_lane_write : assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      !(st_load && write_blocked)
    );

    // Bank ports of the lane
    for (genvar select = 0; select < BANKS_PER_LANE; select++) begin : gen_bank
      localparam int BANK = lane * BANKS_PER_LANE + select;

      logic read_hit;
      logic hold_hit;
      logic write_hit;

      assign read_hit  = read_request && (read_index[BANK_SEL_BITS-1:0] == BANK_SEL_BITS'(select));
      assign hold_hit  = hold_valid && (hold_entry[BANK_SEL_BITS-1:0] == BANK_SEL_BITS'(select));
      assign write_hit = write_valid[lane] && (write_entry[lane][BANK_SEL_BITS-1:0] == BANK_SEL_BITS'(select));

      // Read first, then the held write, then the new write
      assign bank_enable[BANK] = read_hit || hold_hit || write_hit;
      assign bank_write[BANK]  = !read_hit;

      always_comb begin
        if (read_hit) begin
          bank_row[BANK] = read_index[ENTRY_INDEX_BITS-1:BANK_SEL_BITS];
        end else if (hold_hit) begin
          bank_row[BANK] = hold_entry[ENTRY_INDEX_BITS-1:BANK_SEL_BITS];
        end else begin
          bank_row[BANK] = write_entry[lane][ENTRY_INDEX_BITS-1:BANK_SEL_BITS];
        end
      end

      assign bank_wdata[BANK] = hold_hit ? hold_data : write_data[lane];

      // An unknown reset disables the checks, so that the start state
      // before the reset reaches the slice is not judged.
      held_write_waits : assert property (
        @(posedge clk) disable iff (reset !== 1'b0)
        !(read_hit && hold_hit)
      );

      two_writes_on_bank : assert property (
        @(posedge clk) disable iff (reset !== 1'b0)
        !(hold_hit && write_hit)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  sram_256x64 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_row[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_row[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  sram_256x64 u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_row[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  sram_256x64 u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_row[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  sram_256x64 u_bank4 (
    .clk    (clk),
    .enable (bank_enable[4]),
    .write  (bank_write[4]),
    .addr   (bank_row[4]),
    .wdata  (bank_wdata[4]),
    .rdata  (bank_rdata[4])
  );

  sram_256x64 u_bank5 (
    .clk    (clk),
    .enable (bank_enable[5]),
    .write  (bank_write[5]),
    .addr   (bank_row[5]),
    .wdata  (bank_wdata[5]),
    .rdata  (bank_rdata[5])
  );

  sram_256x64 u_bank6 (
    .clk    (clk),
    .enable (bank_enable[6]),
    .write  (bank_write[6]),
    .addr   (bank_row[6]),
    .wdata  (bank_wdata[6]),
    .rdata  (bank_rdata[6])
  );

  sram_256x64 u_bank7 (
    .clk    (clk),
    .enable (bank_enable[7]),
    .write  (bank_write[7]),
    .addr   (bank_row[7]),
    .wdata  (bank_wdata[7]),
    .rdata  (bank_rdata[7])
  );

endmodule
