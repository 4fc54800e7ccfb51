// ============================================================================
// stat_banks.sv - statistics register files and access port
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

  // Eight register files of 128 rows a lane: bank e[2:0], row e[9:3]
  localparam int FILES_PER_LANE = 8;
  localparam int FILE_SEL_BITS  = $clog2(FILES_PER_LANE);
  localparam int FILE_ROW_BITS  = ENTRY_INDEX_BITS - FILE_SEL_BITS;
  localparam int FILES          = LANES * FILES_PER_LANE;
  localparam int LANE_BITS      = (LANES > 1) ? $clog2(LANES) : 1;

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
  // access on a read port. The request still completes with st_done.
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
  // Lanes and register file ports
  // --------------------------------------------------------------------------
  logic [FILES-1:0]                    file_read;
  logic [FILES-1:0][FILE_ROW_BITS-1:0] file_read_row;
  logic [FILES-1:0][ENTRY_BITS-1:0]    file_rdata;
  logic [FILES-1:0]                    file_write;
  logic [FILES-1:0][FILE_ROW_BITS-1:0] file_write_row;
  logic [FILES-1:0][ENTRY_BITS-1:0]    file_wdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic                        st_here;
    logic                        read_request;
    logic [ENTRY_INDEX_BITS-1:0] read_index;
    logic [FILE_SEL_BITS-1:0]    read_select;
    logic                        st_load;
    logic                        access_valid;
    logic [ENTRY_INDEX_BITS-1:0] access_entry;
    logic [ENTRY_BITS-1:0]       access_data;
    logic                        access_clk;
    logic [FILE_ROW_BITS-1:0]    write_row;
    logic [ENTRY_BITS-1:0]       write_word;

    // Read of the lane or of the access port
    assign st_here      = st_read && (st_lane == LANE_BITS'(lane));
    assign read_request = read_valid[lane] || st_here;
    assign read_index   = st_here ? st_index : read_entry[lane];

    always_ff @(posedge clk) begin
      read_select <= read_index[FILE_SEL_BITS-1:0];
    end

    assign read_data[lane] = file_rdata[lane*FILES_PER_LANE + int'(read_select)];

    // An access write is registered in its request cycle, so that it
    // reaches its register file one cycle later, as an access read does.
    // A write, a read and a write of one entry in consecutive cycles then
    // never put a read and a write of one row on the same edge.
    assign st_load = st_accept && st_write && (st_port_lane == LANE_BITS'(lane));

    always_ff @(posedge clk) begin
      if (reset) begin
        access_valid <= 1'b0;
      end else begin
        access_valid <= st_load;
      end
    end

    clock_gate u_access_gate (
      .clk       (clk),
      .enable    (st_load),
      .scan_en   (scan_en),
      .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk) begin
      access_entry <= st_addr[ENTRY_INDEX_BITS-1:0];
      access_data  <= st_wdata;
    end

    // An unknown reset disables the checks
    st_meets_lane_read : assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      !(st_here && read_valid[lane])
    );

    // Write port select of the lane: the access register or the write-back
    assign write_row  = access_valid ? access_entry[ENTRY_INDEX_BITS-1:FILE_SEL_BITS]
                                     : write_entry[lane][ENTRY_INDEX_BITS-1:FILE_SEL_BITS];
    assign write_word = access_valid ? access_data : write_data[lane];

    st_meets_lane_write : assert property (
      @(posedge clk) disable iff (reset !== 1'b0)
      !(access_valid && write_valid[lane])
    );

    // Register file ports of the lane
    for (genvar select = 0; select < FILES_PER_LANE; select++) begin : gen_file
      localparam int FILE = lane * FILES_PER_LANE + select;

      logic read_hit;
      logic access_hit;
      logic write_hit;

      assign read_hit   = read_request && (read_index[FILE_SEL_BITS-1:0] == FILE_SEL_BITS'(select));
      assign access_hit = access_valid && (access_entry[FILE_SEL_BITS-1:0] == FILE_SEL_BITS'(select));
      assign write_hit  = write_valid[lane]
                       && (write_entry[lane][FILE_SEL_BITS-1:0] == FILE_SEL_BITS'(select));

      assign file_read[FILE]     = read_hit;
      assign file_read_row[FILE] = read_index[ENTRY_INDEX_BITS-1:FILE_SEL_BITS];

      assign file_write[FILE]     = access_hit || write_hit;
      assign file_write_row[FILE] = write_row;
      assign file_wdata[FILE]     = write_word;

      // The register file's result for a read of the row being written is
      // not defined, so no edge may carry both.
      read_meets_write : assert property (
        @(posedge clk) disable iff (reset !== 1'b0)
        !(file_read[FILE] && file_write[FILE] && (file_read_row[FILE] == file_write_row[FILE]))
      );
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  regfile_128x64 u_bank0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[0]),
    .read_row     (file_read_row[0]),
    .rdata        (file_rdata[0]),
    .write_enable (file_write[0]),
    .write_row    (file_write_row[0]),
    .wdata        (file_wdata[0])
  );

  regfile_128x64 u_bank1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[1]),
    .read_row     (file_read_row[1]),
    .rdata        (file_rdata[1]),
    .write_enable (file_write[1]),
    .write_row    (file_write_row[1]),
    .wdata        (file_wdata[1])
  );

  regfile_128x64 u_bank2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[2]),
    .read_row     (file_read_row[2]),
    .rdata        (file_rdata[2]),
    .write_enable (file_write[2]),
    .write_row    (file_write_row[2]),
    .wdata        (file_wdata[2])
  );

  regfile_128x64 u_bank3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[3]),
    .read_row     (file_read_row[3]),
    .rdata        (file_rdata[3]),
    .write_enable (file_write[3]),
    .write_row    (file_write_row[3]),
    .wdata        (file_wdata[3])
  );

  regfile_128x64 u_bank4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[4]),
    .read_row     (file_read_row[4]),
    .rdata        (file_rdata[4]),
    .write_enable (file_write[4]),
    .write_row    (file_write_row[4]),
    .wdata        (file_wdata[4])
  );

  regfile_128x64 u_bank5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[5]),
    .read_row     (file_read_row[5]),
    .rdata        (file_rdata[5]),
    .write_enable (file_write[5]),
    .write_row    (file_write_row[5]),
    .wdata        (file_wdata[5])
  );

  regfile_128x64 u_bank6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[6]),
    .read_row     (file_read_row[6]),
    .rdata        (file_rdata[6]),
    .write_enable (file_write[6]),
    .write_row    (file_write_row[6]),
    .wdata        (file_wdata[6])
  );

  regfile_128x64 u_bank7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[7]),
    .read_row     (file_read_row[7]),
    .rdata        (file_rdata[7]),
    .write_enable (file_write[7]),
    .write_row    (file_write_row[7]),
    .wdata        (file_wdata[7])
  );

  regfile_128x64 u_bank8 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[8]),
    .read_row     (file_read_row[8]),
    .rdata        (file_rdata[8]),
    .write_enable (file_write[8]),
    .write_row    (file_write_row[8]),
    .wdata        (file_wdata[8])
  );

  regfile_128x64 u_bank9 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[9]),
    .read_row     (file_read_row[9]),
    .rdata        (file_rdata[9]),
    .write_enable (file_write[9]),
    .write_row    (file_write_row[9]),
    .wdata        (file_wdata[9])
  );

  regfile_128x64 u_bank10 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[10]),
    .read_row     (file_read_row[10]),
    .rdata        (file_rdata[10]),
    .write_enable (file_write[10]),
    .write_row    (file_write_row[10]),
    .wdata        (file_wdata[10])
  );

  regfile_128x64 u_bank11 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[11]),
    .read_row     (file_read_row[11]),
    .rdata        (file_rdata[11]),
    .write_enable (file_write[11]),
    .write_row    (file_write_row[11]),
    .wdata        (file_wdata[11])
  );

  regfile_128x64 u_bank12 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[12]),
    .read_row     (file_read_row[12]),
    .rdata        (file_rdata[12]),
    .write_enable (file_write[12]),
    .write_row    (file_write_row[12]),
    .wdata        (file_wdata[12])
  );

  regfile_128x64 u_bank13 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[13]),
    .read_row     (file_read_row[13]),
    .rdata        (file_rdata[13]),
    .write_enable (file_write[13]),
    .write_row    (file_write_row[13]),
    .wdata        (file_wdata[13])
  );

  regfile_128x64 u_bank14 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[14]),
    .read_row     (file_read_row[14]),
    .rdata        (file_rdata[14]),
    .write_enable (file_write[14]),
    .write_row    (file_write_row[14]),
    .wdata        (file_wdata[14])
  );

  regfile_128x64 u_bank15 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (file_read[15]),
    .read_row     (file_read_row[15]),
    .rdata        (file_rdata[15]),
    .write_enable (file_write[15]),
    .write_row    (file_write_row[15]),
    .wdata        (file_wdata[15])
  );

endmodule
