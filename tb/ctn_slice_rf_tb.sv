// ============================================================================
// ctn_slice_rf_tb.sv - slice testbench for register-file statistics
// ============================================================================

// ============================================================================
// Port clock edges of the register files
// ============================================================================
package rf_clock_watch_pkg;

  import ctn_pkg::*;

  localparam int FILES = LANES * 8;

  // Explicit starting values, because the simulators fill the others at random
  bit    watched       [FILES] = '{default: 1'b0};
  int    read_edges    [FILES] = '{default: 0};
  int    write_edges   [FILES] = '{default: 0};
  int    watchers            = 0;
  string unplaced            = "";

  // File number from the macro instance's path, u_bank<N>.u_macro. The
  // netlists keep that part of the name in an escaped identifier.
  function automatic int bank_number(string path);
    for (int start = path.len() - 7; start >= 0; start--) begin
      if (path.substr(start, start + 5) == "u_bank" && path.getc(start + 6) inside {["0":"9"]}) begin
        int number;
        number = 0;
        for (int place = start + 6; place < path.len() && path.getc(place) inside {["0":"9"]}; place++) begin
          number = 10 * number + int'(path.getc(place) - "0");
        end
        return number;
      end
    end
    return -1;
  endfunction

endpackage

module rf_clock_watch (
  input wire rclk,
  input wire wclk
);

  import rf_clock_watch_pkg::*;

  int file = -1;

  initial begin
    string path;
    int    number;
    path   = $sformatf("%m");
    number = bank_number(path);
    watchers++;
    if (number < 0 || number >= FILES || watched[number]) begin
      unplaced = path;
    end else begin
      watched[number] = 1'b1;
      file            = number;
    end
  end

  always @(posedge rclk) begin
    if (file >= 0) begin
      read_edges[file]++;
    end
  end

  always @(posedge wclk) begin
    if (file >= 0) begin
      write_edges[file]++;
    end
  end

endmodule

module ctn_slice_rf_tb;

  import ctn_pkg::*;

  // ==========================================================================
  // Port timing, entry placement and bench limits
  // ==========================================================================
  localparam int ACCESS_LATENCY = 3;
  localparam int LANE_LATENCY   = 7;
  localparam int WRITE_BACK     = 11;
  localparam int LANE_IDLE      = 12;
  localparam int LANE_DRAIN     = 16;
  localparam int ENTRY_COUNT    = LANES * ENTRIES_PER_LANE;
  localparam int LANE_FILES     = 8;
  localparam int FILE_COUNT     = LANES * LANE_FILES;
  localparam int FILE_ROWS      = ENTRIES_PER_LANE / LANE_FILES;
  localparam int ERROR_LIMIT    = 30;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic                         clk;
  logic                         rst_n;
  logic                         in_valid;
  logic [LANES*POWER_BITS-1:0]  in_power;
  logic [ENTRY_INDEX_BITS-1:0]  in_entry;
  logic                         out_valid;
  logic [LANES*CODE_BITS-1:0]   out_code;
  logic [LANES-1:0]             out_clip;
  logic                         cfg_run;
  logic [SHIFT_BITS-1:0]        cfg_shift;
  logic [CLIP_BITS-1:0]         cfg_clip;
  logic                         st_req;
  logic                         st_write;
  logic [ST_ADDR_BITS-1:0]      st_addr;
  logic [ENTRY_BITS-1:0]        st_wdata;
  logic [ENTRY_BITS-1:0]        st_rdata;
  logic                         st_done;
  logic                         scan_en;
  logic                         test_mode;
  logic [SLICE_CHAINS-1:0]      scan_in;
  logic [SLICE_CHAINS-1:0]      scan_out;

  ctn_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_power  (in_power),
    .in_entry  (in_entry),
    .out_valid (out_valid),
    .out_code  (out_code),
    .out_clip  (out_clip),
    .cfg_run   (cfg_run),
    .cfg_shift (cfg_shift),
    .cfg_clip  (cfg_clip),
    .st_req    (st_req),
    .st_write  (st_write),
    .st_addr   (st_addr),
    .st_wdata  (st_wdata),
    .st_rdata  (st_rdata),
    .st_done   (st_done),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns   = 0.8889;
  int  period_ps   = 889;
  int  clk_high_ps = 444;
  int  clk_low_ps  = 445;
  int  quarter_ps  = 222;
  int  cycle       = 0;

  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps   = int'(period_ns * 1000.0);
      clk_high_ps = period_ps / 2;
      clk_low_ps  = period_ps - clk_high_ps;
      quarter_ps  = period_ps / 4;
    end
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change a quarter cycle after the rising edge, away from every
  // edge of the gated clocks.
  task automatic clk_step();
    @(posedge clk);
    #(quarter_ps * 1ps);
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================
  string test_name       = "files";
  int    seed            = 1;
  int    error_count     = 0;
  int    watchdog_cycles = 100000;
  bit    armed           = 1'b0;
  bit    late_change     = 1'b1;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (error_count == ERROR_LIMIT) begin
      bench_fail($sformatf("%0d errors", error_count));
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog after %0d cycles in test %s", watchdog_cycles, test_name));
    end
  end

  // ==========================================================================
  // Entry placement
  // ==========================================================================
  // Entry e of lane l sits in register file 8l + e[2:0] at row e[9:3].
  function automatic int address_of(int file, int row);
    return ENTRIES_PER_LANE * (file / LANE_FILES) + LANE_FILES * row + file % LANE_FILES;
  endfunction

  function automatic int file_of(int address);
    return LANE_FILES * (address / ENTRIES_PER_LANE) + address % LANE_FILES;
  endfunction

  function automatic int row_of(int address);
    return (address % ENTRIES_PER_LANE) / LANE_FILES;
  endfunction

  function automatic string place(int address);
    return $sformatf("entry %0d of lane %0d (file %0d row %0d)", address % ENTRIES_PER_LANE,
                     address / ENTRIES_PER_LANE, file_of(address), row_of(address));
  endfunction

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================
  logic [SCALE_BITS-1:0] scale_table [256];

  initial begin
    for (int index = 0; index < 256; index++) begin
      real w;
      w = 1.0 + (real'(index % 128) + 0.5) / 128.0;
      if (index < 128) begin
        w = w / 2.0;
      end
      scale_table[index] = SCALE_BITS'(int'($floor(128.0 / $sqrt(w) + 0.5)));
    end
  end

  function automatic longint fixed_variance(logic [ENTRY_BITS-1:0] entry);
    int     exponent;
    longint mantissa;
    exponent = int'(entry[VAR_EXP_LSB +: VAR_EXP_BITS]);
    mantissa = longint'({1'b1, entry[VAR_MAN_LSB +: VAR_MAN_BITS]});
    if (exponent == 0) begin
      return 0;
    end else if (exponent < 20) begin
      return mantissa >> (20 - exponent);
    end else if (exponent <= VAR_EXP_MAX) begin
      return mantissa << (exponent - 20);
    end
    return (longint'(1) << VAR_FIX_BITS) - 1;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [ENTRY_BITS-1:0] pack_entry(longint mean, longint variance);
    logic [VAR_FIX_BITS-1:0] value;
    int                      lead;
    int                      exponent;
    int                      mantissa;
    int                      scale;
    value    = VAR_FIX_BITS'(variance);
    exponent = 0;
    mantissa = 0;
    if (value != 0) begin
      lead = VAR_FIX_BITS - 1;
      while (!value[lead]) begin
        lead--;
      end
      exponent = lead + 1;
      if (lead >= VAR_MAN_BITS) begin
        mantissa = int'((value >> (lead - VAR_MAN_BITS)) & 48'h7FFFF);
      end else begin
        mantissa = int'((value << (VAR_MAN_BITS - lead)) & 48'h7FFFF);
      end
    end
    scale = exponent == 0 ? 255 : int'(scale_table[{exponent[0], mantissa[18:12]}]);
    return {SCALE_BITS'(scale), VAR_EXP_BITS'(exponent), VAR_MAN_BITS'(mantissa), MEAN_BITS'(mean)};
  endfunction

  // After the late change a clipped sample gives code 0 and keeps its entry
  function automatic void lane_step(input  logic [ENTRY_BITS-1:0] entry,
                                    input  int                    power,
                                    input  int                    shift,
                                    input  int                    clip_level,
                                    output logic [ENTRY_BITS-1:0] next_entry,
                                    output logic [CODE_BITS-1:0]  code,
                                    output bit                    clipped);
    longint mean;
    longint rounded;
    longint variance;
    longint difference;
    longint product;
    longint result;
    longint next_mean;
    longint next_variance;
    int     exponent;
    int     output_shift;

    mean     = longint'(entry[MEAN_LSB +: MEAN_BITS]);
    variance = fixed_variance(entry);
    exponent = int'(entry[VAR_EXP_LSB +: VAR_EXP_BITS]);
    exponent = exponent < 1 ? 1 : (exponent > VAR_EXP_MAX ? VAR_EXP_MAX : exponent);
    output_shift = (exponent - 10) >>> 1;

    // Normalization and clip
    rounded    = (mean + (longint'(1) <<< (MEAN_FRAC_BITS - 1))) >>> MEAN_FRAC_BITS;
    rounded    = rounded > 65535 ? 65535 : rounded;
    difference = longint'(power) - rounded;
    product    = difference * longint'(entry[SCALE_LSB +: SCALE_BITS]);
    if (output_shift < 0) begin
      result = product <<< (-output_shift);
    end else begin
      result = round_shift(product, output_shift);
    end
    clipped = result > clip_level || result < -clip_level;
    if (late_change) begin
      code = clipped ? '0 : CODE_BITS'(result);
    end else begin
      code = CODE_BITS'(result > clip_level ? clip_level : (result < -clip_level ? -clip_level : result));
    end

    // Statistics update
    next_mean     = mean + round_shift((longint'(power) <<< MEAN_FRAC_BITS) - mean, shift);
    next_variance = variance +
                    round_shift(((difference * difference) <<< VAR_FIX_FRAC_BITS) - variance, shift);
    next_entry    = late_change && clipped ? entry : pack_entry(next_mean, next_variance);
  endfunction

  // Mean within the powers and a deviation from 1/16 to 16,384 counts
  function automatic logic [ENTRY_BITS-1:0] realistic_entry(output int mean_counts,
                                                            output int deviation);
    real sigma;
    mean_counts = int'($urandom_range(65535));
    sigma       = 2.0 ** (real'($urandom_range(18000)) / 1000.0 - 4.0);
    deviation   = int'(sigma) + 1;
    return pack_entry((longint'(mean_counts) <<< MEAN_FRAC_BITS) + longint'($urandom_range(32767)),
                      longint'(sigma * sigma * 65536.0));
  endfunction

  function automatic int power_near(int mean_counts, int deviation);
    int value;
    case ($urandom_range(15))
      0:       value = 0;
      1:       value = 65535;
      2:       value = mean_counts;
      default: value = mean_counts + int'($urandom_range(6 * deviation)) - 3 * deviation;
    endcase
    return value < 0 ? 0 : (value > 65535 ? 65535 : value);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] random_bits();
    return {$urandom, $urandom};
  endfunction

  // Data that names its own entry and pass, so that an entry read from the
  // wrong place or a stale write shows up
  function automatic logic [ENTRY_BITS-1:0] tagged_bits(int address, int pass);
    return {address[15:0], 8'(pass), 8'($urandom), ~address[15:0], 16'($urandom)};
  endfunction

  // ==========================================================================
  // Entry model
  // ==========================================================================
  bit                    entry_known  [ENTRY_COUNT];
  logic [ENTRY_BITS-1:0] entry_value  [ENTRY_COUNT];
  int                    entry_mean   [ENTRY_COUNT];
  int                    entry_spread [ENTRY_COUNT];

  // ==========================================================================
  // Port checker
  // ==========================================================================
  // Every port is sampled at the falling edge of clk, where the inputs hold
  // what the flops take at the next rising edge. The request of cycle c is
  // answered in cycle c + 3, and the sample of cycle c leaves in c + 7.
  typedef struct packed {
    bit                    active;
    bit                    taken;
    bit                    write;
    int                    address;
    bit                    known;
    logic [ENTRY_BITS-1:0] value;
  } access_t;

  typedef struct packed {
    bit                         valid;
    logic [LANES*CODE_BITS-1:0] code;
    logic [LANES-1:0]           clip;
    int                         entry;
  } lane_out_t;

  access_t               flight   [ACCESS_LATENCY + 1];
  lane_out_t             lane_out [LANE_LATENCY + 1];

  logic                  rst_n_last        = 1'b0;
  logic                  cfg_run_last      = 1'b0;
  logic [SHIFT_BITS-1:0] cfg_shift_last    = '0;
  logic [CLIP_BITS-1:0]  cfg_clip_last     = '0;
  bit                    rdata_known       = 1'b0;
  logic [ENTRY_BITS-1:0] rdata_model       = '0;
  int                    last_sample_cycle = -1000;
  int                    last_sample_entry = -1;
  int                    config_cycle      = -1000;

  // Counts of each kind of access and sample
  int taken_writes  = 0;
  int taken_reads   = 0;
  int checked_reads = 0;
  int void_writes   = 0;
  int void_reads    = 0;
  int void_changes  = 0;
  int samples       = 0;
  int clipped_count = 0;
  int codes_checked = 0;

  function automatic void complete_access(access_t access);
    if (access.write || !access.taken) begin
      return;
    end
    if (access.known) begin
      if (st_rdata !== access.value) begin
        report_error($sformatf("read of %s: %h, expected %h", place(access.address), st_rdata,
                               access.value));
      end
      checked_reads++;
    end
    rdata_known = !$isunknown(st_rdata);
    rdata_model = st_rdata;
  endfunction

  function automatic void issue_access(bit run_registered);
    access_t access;
    int      address;
    address = int'(st_addr);
    access  = '0;
    if ($isunknown({st_write, st_addr}) || (st_write && $isunknown(st_wdata))) begin
      bench_fail("unknown on a statistics request");
    end
    access.active  = 1'b1;
    access.write   = st_write;
    access.address = address;
    access.known   = entry_known[address];
    access.value   = entry_value[address];
    if (run_registered) begin
      if (st_write) begin
        void_writes++;
        void_changes += st_wdata !== entry_value[address];
      end else begin
        void_reads++;
        void_changes += !rdata_known || entry_value[address] !== rdata_model;
      end
    end else begin
      if (cycle <= last_sample_cycle + WRITE_BACK + 1) begin
        bench_fail("the bench gave an access while samples are in the lanes");
      end
      access.taken = 1'b1;
      if (st_write) begin
        entry_known[address] = 1'b1;
        entry_value[address] = st_wdata;
        taken_writes++;
      end else begin
        taken_reads++;
      end
    end
    flight[cycle % (ACCESS_LATENCY + 1)] = access;
  endfunction

  function automatic void take_sample();
    lane_out_t expected;
    int        entry;
    entry = int'(in_entry);
    if ($isunknown({in_entry, in_power, cfg_shift, cfg_clip})) begin
      bench_fail("unknown on a lane input");
    end
    if (last_sample_entry >= 0 && entry != (last_sample_entry + 1) % ENTRIES_PER_LANE &&
        cycle <= last_sample_cycle + LANE_IDLE) begin
      bench_fail("the bench broke the entry sequence with samples in the lanes");
    end
    if (cycle < config_cycle + 2) begin
      bench_fail("the bench gave a sample within two cycles of a configuration change");
    end
    expected       = '0;
    expected.valid = 1'b1;
    expected.entry = entry;
    for (int lane = 0; lane < LANES; lane++) begin
      int                    address;
      logic [ENTRY_BITS-1:0] next_entry;
      logic [CODE_BITS-1:0]  code;
      bit                    clipped;
      address = ENTRIES_PER_LANE * lane + entry;
      if (!entry_known[address]) begin
        bench_fail($sformatf("sample on %s, which is not known", place(address)));
      end
      lane_step(entry_value[address], int'(in_power[POWER_BITS * lane +: POWER_BITS]),
                int'(cfg_shift), int'(cfg_clip), next_entry, code, clipped);
      entry_value[address] = next_entry;
      expected.code[CODE_BITS * lane +: CODE_BITS] = code;
      expected.clip[lane] = clipped;
      clipped_count += clipped;
    end
    lane_out[(cycle + LANE_LATENCY) % (LANE_LATENCY + 1)] = expected;
    last_sample_cycle = cycle;
    last_sample_entry = entry;
    samples++;
  endfunction

  function automatic void check_lane_out();
    lane_out_t expected;
    int        slot;
    slot     = cycle % (LANE_LATENCY + 1);
    expected = lane_out[slot];
    lane_out[slot] = '0;
    if (out_valid !== expected.valid) begin
      report_error($sformatf("out_valid is %b, expected %b", out_valid, expected.valid));
    end else if (expected.valid) begin
      if (out_code !== expected.code || out_clip !== expected.clip) begin
        report_error($sformatf("codes of entry %0d: %h clip %b, expected %h clip %b", expected.entry,
                               out_code, out_clip, expected.code, expected.clip));
      end
      codes_checked++;
    end
  endfunction

  // ==========================================================================
  // Read clocks of the register files
  // ==========================================================================
  // A lane reads the file of its sample's entry, and the access port the
  // file of an accepted read, in the cycle after the request. The file's
  // rclk rises once at the end of that cycle, which the falling edge of the
  // next cycle sees. A file is clocked in no other cycle.
  localparam int READ_CLOCK_DELAY = 2;

  bind fakeregfile_128x64 rf_clock_watch u_clock_watch (.rclk(rclk), .wclk(wclk));

  logic [FILE_COUNT-1:0] read_expected     [READ_CLOCK_DELAY + 1];
  int                    read_edges_seen   [FILE_COUNT];
  int                    read_file_edges   [FILE_COUNT] = '{default: 0};
  int                    read_clock_edges  = 0;
  int                    read_clock_misses = 0;

  function automatic void expect_read(int file);
    read_expected[(cycle + READ_CLOCK_DELAY) % (READ_CLOCK_DELAY + 1)][file] = 1'b1;
  endfunction

  function automatic void clear_read_clocks();
    for (int slot = 0; slot <= READ_CLOCK_DELAY; slot++) begin
      read_expected[slot] = '0;
    end
    for (int file = 0; file < FILE_COUNT; file++) begin
      read_edges_seen[file] = rf_clock_watch_pkg::read_edges[file];
    end
  endfunction

  function automatic void check_read_clocks();
    int slot;
    slot = cycle % (READ_CLOCK_DELAY + 1);
    for (int file = 0; file < FILE_COUNT; file++) begin
      int edges;
      edges = rf_clock_watch_pkg::read_edges[file] - read_edges_seen[file];
      read_edges_seen[file] = rf_clock_watch_pkg::read_edges[file];
      read_clock_edges += edges;
      read_file_edges[file] += edges;
      if (edges != 0 && !read_expected[slot][file]) begin
        read_clock_misses++;
        report_error($sformatf("read clock of file %0d rose with no read of the file", file));
      end else if (edges == 0 && read_expected[slot][file]) begin
        read_clock_misses++;
        report_error($sformatf("read clock of file %0d did not rise for a read of the file", file));
      end else if (edges > 1) begin
        read_clock_misses++;
        report_error($sformatf("read clock of file %0d rose %0d times in one cycle", file, edges));
      end
    end
    read_expected[slot] = '0;
  endfunction

  // ==========================================================================
  // Write clocks of the register files
  // ==========================================================================
  // An accepted access write passes the access write register and writes
  // its file in the cycle after the request. A lane writes the entry of its
  // sample back WRITE_BACK cycles after the sample, unless the late change
  // keeps a clipped entry. The file's wclk rises once at the end of the
  // write cycle, and in no other cycle.
  localparam int ACCESS_WRITE_DELAY = 2;
  localparam int LANE_WRITE_DELAY   = WRITE_BACK + 1;

  logic [FILE_COUNT-1:0] write_expected     [LANE_WRITE_DELAY + 1];
  int                    write_edges_seen   [FILE_COUNT];
  int                    write_file_edges   [FILE_COUNT] = '{default: 0};
  int                    write_clock_edges  = 0;
  int                    write_clock_misses = 0;
  int                    lane_writes        = 0;

  function automatic void expect_write(int file, int delay);
    write_expected[(cycle + delay) % (LANE_WRITE_DELAY + 1)][file] = 1'b1;
  endfunction

  // Clip flags from the bench's lane model of the sample just taken
  function automatic void expect_write_back(logic [LANES-1:0] clipped);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!(late_change && clipped[lane])) begin
        expect_write(LANE_FILES * lane + int'(in_entry) % LANE_FILES, LANE_WRITE_DELAY);
        lane_writes++;
      end
    end
  endfunction

  function automatic void clear_write_clocks();
    for (int slot = 0; slot <= LANE_WRITE_DELAY; slot++) begin
      write_expected[slot] = '0;
    end
    for (int file = 0; file < FILE_COUNT; file++) begin
      write_edges_seen[file] = rf_clock_watch_pkg::write_edges[file];
    end
  endfunction

  function automatic void check_write_clocks();
    int slot;
    slot = cycle % (LANE_WRITE_DELAY + 1);
    for (int file = 0; file < FILE_COUNT; file++) begin
      int edges;
      edges = rf_clock_watch_pkg::write_edges[file] - write_edges_seen[file];
      write_edges_seen[file] = rf_clock_watch_pkg::write_edges[file];
      write_clock_edges += edges;
      write_file_edges[file] += edges;
      if (edges != 0 && !write_expected[slot][file]) begin
        write_clock_misses++;
        report_error($sformatf("write clock of file %0d rose with no write of the file", file));
      end else if (edges == 0 && write_expected[slot][file]) begin
        write_clock_misses++;
        report_error($sformatf("write clock of file %0d did not rise for a write of the file", file));
      end else if (edges > 1) begin
        write_clock_misses++;
        report_error($sformatf("write clock of file %0d rose %0d times in one cycle", file, edges));
      end
    end
    write_expected[slot] = '0;
  endfunction

  // Where the bind reaches no macro, as in a netlist that renames the
  // register file, the checks cannot look, so the run fails.
  task automatic require_clock_watch();
    if (rf_clock_watch_pkg::watchers != FILE_COUNT) begin
      bench_fail($sformatf("clocks of %0d register files found, expected %0d",
                           rf_clock_watch_pkg::watchers, FILE_COUNT));
    end
    if (rf_clock_watch_pkg::unplaced != "") begin
      bench_fail($sformatf("no file number or a repeated one in %s", rf_clock_watch_pkg::unplaced));
    end
    for (int file = 0; file < FILE_COUNT; file++) begin
      if (!rf_clock_watch_pkg::watched[file]) begin
        bench_fail($sformatf("clocks of file %0d are not watched", file));
      end
    end
    $display("read and write clocks of %0d register files watched", FILE_COUNT);
  endtask

  always @(negedge clk) begin
    bit      run_registered;
    access_t due;
    run_registered = cfg_run_last;

    if (armed) begin
      if (!rst_n_last || rst_n !== 1'b1) begin
        bench_fail("the bench reset the slice after power-up");
      end

      // Answers due in this cycle
      due = flight[(cycle - ACCESS_LATENCY) % (ACCESS_LATENCY + 1)];
      flight[(cycle - ACCESS_LATENCY) % (ACCESS_LATENCY + 1)].active = 1'b0;
      if (st_done !== due.active) begin
        report_error($sformatf("st_done is %b, expected %b", st_done, due.active));
      end else if (due.active) begin
        complete_access(due);
      end
      if (rdata_known && !(due.active && due.taken && !due.write) && st_rdata !== rdata_model) begin
        report_error($sformatf("st_rdata changed to %h with no read completed, expected %h", st_rdata,
                               rdata_model));
      end

      // Port clocks due in this cycle
      check_read_clocks();
      check_write_clocks();

      // New request and new sample
      if (st_req === 1'b1) begin
        issue_access(run_registered);
        if (!st_write && !run_registered) begin
          expect_read(file_of(int'(st_addr)));
        end
        if (st_write && !run_registered) begin
          expect_write(file_of(int'(st_addr)), ACCESS_WRITE_DELAY);
        end
      end else if (st_req !== 1'b0) begin
        bench_fail("unknown on st_req");
      end
      if (cfg_shift !== cfg_shift_last || cfg_clip !== cfg_clip_last) begin
        if (cycle <= last_sample_cycle + WRITE_BACK + 1) begin
          bench_fail("the bench changed the configuration with samples in the lanes");
        end
        config_cycle = cycle;
      end
      check_lane_out();
      if (in_valid === 1'b1) begin
        take_sample();
        for (int lane = 0; lane < LANES; lane++) begin
          expect_read(LANE_FILES * lane + int'(in_entry) % LANE_FILES);
        end
        expect_write_back(lane_out[(cycle + LANE_LATENCY) % (LANE_LATENCY + 1)].clip);
      end
    end else begin
      clear_read_clocks();
      clear_write_clocks();
    end

    rst_n_last     = rst_n;
    cfg_run_last   = cfg_run;
    cfg_shift_last = cfg_shift;
    cfg_clip_last  = cfg_clip;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic request(bit write, int address, logic [ENTRY_BITS-1:0] data);
    st_req   = 1'b1;
    st_write = write;
    st_addr  = ST_ADDR_BITS'(address);
    st_wdata = data;
  endtask

  task automatic sample(int entry, logic [LANES*POWER_BITS-1:0] powers);
    in_valid = 1'b1;
    in_entry = ENTRY_INDEX_BITS'(entry);
    in_power = powers;
  endtask

  // Unused inputs carry noise in every cycle
  task automatic next_cycle();
    clk_step();
    st_req   = 1'b0;
    st_write = 1'($urandom);
    st_addr  = ST_ADDR_BITS'($urandom);
    st_wdata = random_bits();
    in_valid = 1'b0;
    in_entry = ENTRY_INDEX_BITS'($urandom);
    in_power = $urandom;
    scan_in  = SLICE_CHAINS'($urandom);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    next_cycle();
    require_clock_watch();
    armed = 1'b1;
    wait_cycles(2);
  endtask

  task automatic set_config(int shift, int clip_level);
    cfg_shift = SHIFT_BITS'(shift);
    cfg_clip  = CLIP_BITS'(clip_level);
    wait_cycles(2);
  endtask

  task automatic write_entry(int address, logic [ENTRY_BITS-1:0] value);
    request(1'b1, address, value);
    next_cycle();
  endtask

  task automatic read_entry(int address);
    request(1'b0, address, random_bits());
    next_cycle();
  endtask

  task automatic random_request();
    request(1'($urandom), int'($urandom_range(ENTRY_COUNT - 1)), random_bits());
  endtask

  task automatic fill_all(int pass, bit descending);
    for (int step = 0; step < ENTRY_COUNT; step++) begin
      int address;
      address = descending ? ENTRY_COUNT - 1 - step : step;
      write_entry(address, tagged_bits(address, pass));
    end
  endtask

  task automatic read_all();
    for (int address = 0; address < ENTRY_COUNT; address++) begin
      read_entry(address);
    end
  endtask

  // Every entry once, in an order of its own
  task automatic shuffle(ref int order [ENTRY_COUNT]);
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      order[index] = index;
    end
    for (int index = ENTRY_COUNT - 1; index > 0; index--) begin
      int other;
      int kept;
      other        = int'($urandom_range(index));
      kept         = order[index];
      order[index] = order[other];
      order[other] = kept;
    end
  endtask

  function automatic logic [LANES*POWER_BITS-1:0] powers_of(int entry);
    logic [LANES*POWER_BITS-1:0] powers;
    for (int lane = 0; lane < LANES; lane++) begin
      int address;
      address = ENTRIES_PER_LANE * lane + entry;
      powers[POWER_BITS * lane +: POWER_BITS] =
        POWER_BITS'(power_near(entry_mean[address], entry_spread[address]));
    end
    return powers;
  endfunction

  function automatic void require(bit condition, string message);
    if (!condition) begin
      report_error(message);
    end
  endfunction

  // ==========================================================================
  // Test: decode and enables of the sixteen register files
  // ==========================================================================
  // A write enable stuck high in one file copies the writes of the other
  // files into it, so the entries are written in both directions and in a
  // random order, and every row is read in all files after a single write.
  task automatic test_files();
    int order [ENTRY_COUNT];
    power_up();

    // Both directions, each read back in a different order
    fill_all(1, 1'b0);
    read_all();
    fill_all(2, 1'b1);
    shuffle(order);
    foreach (order[index]) begin
      read_entry(order[index]);
    end

    // Random order of writes, read back in address order
    shuffle(order);
    foreach (order[index]) begin
      write_entry(order[index], tagged_bits(order[index], 3));
    end
    read_all();

    // Each row written in one file, then read in every file
    for (int file = 0; file < FILE_COUNT; file++) begin
      for (int row = 0; row < FILE_ROWS; row++) begin
        int address;
        address = address_of(file, row);
        write_entry(address, tagged_bits(address, 4));
        for (int other = 0; other < FILE_COUNT; other++) begin
          read_entry(address_of(other, row));
        end
      end
      read_entry(address_of(file, int'($urandom_range(FILE_ROWS - 1))));
    end

    // The output held while its file is written, then read again
    for (int file = 0; file < FILE_COUNT; file++) begin
      int row;
      int address;
      int next_row;
      int other_lane;
      row        = int'($urandom_range(FILE_ROWS - 1));
      address    = address_of(file, row);
      next_row   = address_of(file, (row + 1) % FILE_ROWS);
      other_lane = address_of((file + LANE_FILES) % FILE_COUNT, row);
      read_entry(address);
      write_entry(address, tagged_bits(address, 8));
      write_entry(next_row, tagged_bits(next_row, 8));
      write_entry(other_lane, tagged_bits(other_lane, 8));
      wait_cycles(6);
      read_entry(address);
      wait_cycles(int'($urandom_range(4)));
    end

    // Walking ones and zeros through every file
    for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
      int address;
      address = address_of(bit_index % FILE_COUNT, (bit_index * 37) % FILE_ROWS);
      write_entry(address, ENTRY_BITS'(1) << bit_index);
      write_entry(address ^ (ENTRY_COUNT / 2 + 1), ~(ENTRY_BITS'(1) << bit_index));
      read_entry(address);
      read_entry(address ^ (ENTRY_COUNT / 2 + 1));
    end

    wait_cycles(4);
    read_all();
    wait_cycles(8);
    require(checked_reads >= 4 * ENTRY_COUNT + FILE_COUNT * ENTRY_COUNT,
            $sformatf("only %0d reads checked", checked_reads));
  endtask

  // ==========================================================================
  // Test: requests in consecutive cycles
  // ==========================================================================
  task automatic test_back_to_back();
    int order [ENTRY_COUNT];
    int addresses [24];
    power_up();
    fill_all(1, 1'b0);
    read_all();

    // Write, read, write and read of one entry, and a read before a write
    for (int file = 0; file < FILE_COUNT; file++) begin
      for (int step = 0; step < 4; step++) begin
        int address;
        address = address_of(file, int'($urandom_range(FILE_ROWS - 1)));
        write_entry(address, random_bits());
        read_entry(address);
        write_entry(address, random_bits());
        read_entry(address);
        read_entry(address);
        write_entry(address, random_bits());
        write_entry(address, random_bits());
        read_entry(address);
        write_entry(address, random_bits());
        wait_cycles(step);
        read_entry(address);
      end
    end

    // A write to one file, then a read of another in the next cycle
    for (int file = 0; file < FILE_COUNT; file++) begin
      for (int other = 0; other < FILE_COUNT; other++) begin
        int row;
        int address;
        row     = int'($urandom_range(FILE_ROWS - 1));
        address = address_of(file, row);
        write_entry(address, random_bits());
        read_entry(address_of(other, other == file ? row ^ 1 : (other[0] ? row : row ^ 5)));
        read_entry(address);
      end
    end

    // Two writes to one file and to two files in consecutive cycles
    for (int file = 0; file < FILE_COUNT; file++) begin
      int row;
      row = int'($urandom_range(FILE_ROWS - 1));
      write_entry(address_of(file, row), random_bits());
      write_entry(address_of(file, row ^ 3), random_bits());
      write_entry(address_of((file + 1) % FILE_COUNT, row), random_bits());
      read_entry(address_of(file, row));
      read_entry(address_of(file, row ^ 3));
      read_entry(address_of((file + 1) % FILE_COUNT, row));
    end

    // Random requests in almost every cycle on a few entries that share
    // files and rows
    foreach (addresses[index]) begin
      addresses[index] = address_of(int'($urandom_range(FILE_COUNT - 1)), index % 3 == 0 ? 7 :
                                    int'($urandom_range(FILE_ROWS - 1)));
    end
    repeat (4000) begin
      request(1'($urandom), addresses[$urandom_range(23)], random_bits());
      next_cycle();
      if ($urandom_range(7) == 0) begin
        wait_cycles(int'($urandom_range(3, 1)));
      end
    end

    // Every entry with new data, then each read in the cycle after its write
    fill_all(2, 1'b0);
    read_all();
    shuffle(order);
    foreach (order[index]) begin
      write_entry(order[index], tagged_bits(order[index], 3));
      read_entry(order[index]);
    end
    wait_cycles(4);
    read_all();
    wait_cycles(8);
    require(taken_writes >= 3 * ENTRY_COUNT + 2000 && checked_reads >= 4 * ENTRY_COUNT + 2000,
            $sformatf("only %0d writes and %0d reads checked", taken_writes, checked_reads));
  endtask

  // ==========================================================================
  // Test: lanes after a preload through the port
  // ==========================================================================
  // Requests are given in the cycle in which cfg_run rises, which is still
  // taken, and in the cycle in which it falls, which is not, since the bit
  // acts one cycle late.
  logic [ENTRY_BITS-1:0] before_run [ENTRY_COUNT];

  task automatic run_phase(int start_entry, int count, int shift, int clip_level, bit every_cycle);
    int entry;
    int sent;
    int changed;

    set_config(shift, clip_level);
    read_entry(int'($urandom_range(ENTRY_COUNT - 1)));
    wait_cycles(3);
    before_run = entry_value;

    // Run set, lanes idle
    cfg_run = 1'b1;
    write_entry(int'($urandom_range(ENTRY_COUNT - 1)), random_bits());
    repeat (12) begin
      random_request();
      next_cycle();
    end

    // Samples on consecutive entries, and void requests beside them
    entry = start_entry;
    sent  = 0;
    while (sent < count) begin
      if (every_cycle || $urandom_range(3) != 0) begin
        sample(entry % ENTRIES_PER_LANE, powers_of(entry % ENTRIES_PER_LANE));
        entry++;
        sent++;
      end
      if ($urandom_range(4) != 0) begin
        random_request();
      end
      next_cycle();
    end

    // Drain with the run bit still set
    repeat (LANE_DRAIN + 8) begin
      random_request();
      next_cycle();
    end

    // Run cleared: the request in this cycle has no effect, the next ones do
    cfg_run = 1'b0;
    random_request();
    next_cycle();
    wait_cycles(2);
    read_all();
    wait_cycles(4);

    changed = 0;
    for (int address = 0; address < ENTRY_COUNT; address++) begin
      changed += entry_value[address] !== before_run[address];
    end
    $display("phase at entry %0d: %0d samples, %0d entries written back", start_entry, count,
             changed);
    require(changed >= count / 4, $sformatf("only %0d entries changed by %0d samples of two lanes",
                                            changed, count));
  endtask

  task automatic test_lanes();
    int order [ENTRY_COUNT];
    power_up();

    // Preload in a random order, then read back
    shuffle(order);
    foreach (order[index]) begin
      write_entry(order[index], realistic_entry(entry_mean[order[index]], entry_spread[order[index]]));
    end
    read_all();

    run_phase(900, 600, 8, 96, 1'b0);
    run_phase(0, 1100, 0, 127, 1'b1);
    run_phase(517, 400, 15, 12, 1'b0);

    $display("lanes: %0d void writes, %0d void reads, %0d of them would change something, %0d clipped",
             void_writes, void_reads, void_changes, clipped_count);
    require(codes_checked == samples && samples == 2100,
            $sformatf("%0d codes checked for %0d samples", codes_checked, samples));
    require(void_writes >= 500 && void_reads >= 500 && void_changes >= 900,
            "too few requests while the run bit is set");
    require(clipped_count > 0 && clipped_count < LANES * samples / 2,
            $sformatf("%0d of %0d lane samples clipped", clipped_count, LANES * samples));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  int clocked_files;

  initial begin
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_power  = '0;
    in_entry  = '0;
    cfg_run   = 1'b0;
    cfg_shift = SHIFT_BITS'(8);
    cfg_clip  = CLIP_BITS'(96);
    st_req    = 1'b0;
    st_write  = 1'b0;
    st_addr   = '0;
    st_wdata  = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    for (int address = 0; address < ENTRY_COUNT; address++) begin
      entry_known[address] = 1'b0;
      entry_value[address] = '0;
    end
    for (int slot = 0; slot <= ACCESS_LATENCY; slot++) begin
      flight[slot] = '0;
    end
    for (int slot = 0; slot <= LANE_LATENCY; slot++) begin
      lane_out[slot] = '0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if ($test$plusargs("closed")) begin
      late_change = 1'b0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    clk_step();

    case (test_name)
      "files":        test_files();
      "back_to_back": test_back_to_back();
      "lanes":        test_lanes();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(8);
    $display("%s: %0d writes and %0d reads taken, %0d reads checked, %0d samples, %0d codes checked, %0d cycles",
             test_name, taken_writes, taken_reads, checked_reads, samples, codes_checked, cycle);
    $display("%s: %0d register file read clock edges, %0d out of place", test_name, read_clock_edges,
             read_clock_misses);
    require(read_clock_edges == taken_reads + LANES * samples,
            $sformatf("%0d read clock edges for %0d reads and %0d samples", read_clock_edges, taken_reads,
                      samples));
    $display("%s: %0d register file write clock edges, %0d out of place, %0d lane write-backs", test_name,
             write_clock_edges, write_clock_misses, lane_writes);
    require(write_clock_edges == taken_writes + lane_writes,
            $sformatf("%0d write clock edges for %0d writes and %0d write-backs", write_clock_edges,
                      taken_writes, lane_writes));

    // Every file's clocks must have been seen to rise
    clocked_files = 0;
    for (int file = 0; file < FILE_COUNT; file++) begin
      require(read_file_edges[file] != 0, $sformatf("read clock of file %0d never rose", file));
      require(write_file_edges[file] != 0, $sformatf("write clock of file %0d never rose", file));
      clocked_files += read_file_edges[file] != 0 && write_file_edges[file] != 0;
    end
    $display("%s: read and write clocks of %0d of %0d register files rose", test_name, clocked_files,
             FILE_COUNT);
    if (error_count != 0) begin
      bench_fail($sformatf("%0d errors", error_count));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
