// ============================================================================
// macro_clock_watch.sv - SRAM clock edges against chip enables
// ============================================================================

// ============================================================================
// Registry of design clocks and macros
// ============================================================================
package macro_clock_watch_pkg;

  localparam int SOURCES_MAX     = 16;
  localparam int MACROS_MAX      = 256;
  localparam int EXPECTED_MACROS = 40;

  // Every variable starts from a stated value, since the simulators may
  // fill the others at random
  bit    source_clock [SOURCES_MAX] = '{default: 1'b0};
  string source_path  [SOURCES_MAX];
  int    sources                    = 0;

  string macro_path   [MACROS_MAX];
  int    macro_source [MACROS_MAX]  = '{default: -1};
  int    macro_access [MACROS_MAX]  = '{default: 0};
  int    macro_edges  [MACROS_MAX]  = '{default: 0};
  int    macro_blind  [MACROS_MAX]  = '{default: 0};
  int    macro_judged [MACROS_MAX]  = '{default: 0};
  int    macros                     = 0;

  int    expected                   = EXPECTED_MACROS;
  int    judged_cycles              = 0;
  bit    census_taken               = 1'b0;
  bit    ended                      = 1'b0;
  bit    failed                     = 1'b0;

  function automatic void watch_fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s", message);
    $fatal(1, "%s", message);
  endfunction

  // The bound instance's own name holds no dot, unlike the escaped names
  // of a netlist's flattened instances
  function automatic string parent_of(string path);
    int place;
    place = path.len() - 1;
    while (place > 0 && path.getc(place) != ".") begin
      place--;
    end
    return path.substr(0, place - 1);
  endfunction

  function automatic bit encloses(string outer, string inner);
    return inner.len() > outer.len() && inner.substr(0, outer.len() - 1) == outer
        && inner.getc(outer.len()) == ".";
  endfunction

  // A macro takes the clock port of the innermost design module around it
  function automatic void link(int macro);
    for (int source = 0; source < sources; source++) begin
      if (encloses(source_path[source], macro_path[macro])
          && (macro_source[macro] < 0 || source_path[source].len() > source_path[macro_source[macro]].len())) begin
        macro_source[macro] = source;
      end
    end
  endfunction

  function automatic int add_source(string path);
    int source;
    source = sources;
    if (source >= SOURCES_MAX) begin
      watch_fail($sformatf("more than %0d design clocks at %s", SOURCES_MAX, path));
    end
    source_path[source] = path;
    sources++;
    for (int macro = 0; macro < macros; macro++) begin
      link(macro);
    end
    return source;
  endfunction

  function automatic int add_macro(string path);
    int macro;
    macro = macros;
    if (macro >= MACROS_MAX) begin
      watch_fail($sformatf("more than %0d macros at %s", MACROS_MAX, path));
    end
    macro_path[macro] = path;
    macros++;
    link(macro);
    return macro;
  endfunction

  // Taken once, at the first rising edge of any design clock, when every
  // instance has registered
  function automatic void take_census();
    if (census_taken) begin
      return;
    end
    census_taken = 1'b1;
    void'($value$plusargs("clock_watch_macros=%d", expected));
    if (macros == 0) begin
      watch_fail("clock watch found no macro");
    end
    if (macros != expected) begin
      watch_fail($sformatf("clock watch found %0d macros, expected %0d", macros, expected));
    end
    for (int macro = 0; macro < macros; macro++) begin
      if (macro_source[macro] < 0) begin
        watch_fail($sformatf("clock watch found no design clock around %s", macro_path[macro]));
      end
    end
    $display("clock watch: found %0d macros and %0d design clocks", macros, sources);
  endfunction

  function automatic void summary();
    int accesses;
    int edges;
    int idle;
    accesses = 0;
    edges    = 0;
    idle     = 0;
    for (int macro = 0; macro < macros; macro++) begin
      accesses += macro_access[macro];
      edges    += macro_edges[macro];
      idle     += macro_access[macro] == 0;
    end
    $display("clock watch: %0d macros, %0d cycles judged, %0d accesses, %0d clock edges, %0d macros never accessed",
             macros, judged_cycles, accesses, edges, idle);
    for (int macro = 0; macro < macros; macro++) begin
      $display("clock watch: %6d accesses %6d edges %4d start-up cycles unjudged  %s", macro_access[macro],
               macro_edges[macro], macro_blind[macro], macro_path[macro]);
    end
  endfunction

  // Run once from whichever final block comes first. A design clock that
  // never rose leaves the census untaken, which must not pass unseen. Note
  // that one of the simulators keeps the exit status 0 when $fatal stops a
  // final block, so there the BENCH FAIL line alone fails the run.
  function automatic void end_check();
    if (ended) begin
      return;
    end
    ended = 1'b1;
    if ($test$plusargs("clock_watch_summary")) begin
      summary();
    end
    if (failed) begin
      return;
    end else if (macros == 0) begin
      watch_fail("clock watch found no macro");
    end else if (!census_taken) begin
      watch_fail("clock watch saw no rising edge of a design clock");
    end else begin
      for (int macro = 0; macro < macros; macro++) begin
        if (macro_judged[macro] == 0) begin
          watch_fail($sformatf("clock watch judged no cycle of %s", macro_path[macro]));
          return;
        end
      end
    end
  endfunction

endpackage

// ============================================================================
// Design clock
// ============================================================================
module macro_clock_source (
  input wire clk
);

  import macro_clock_watch_pkg::*;

  int source = -1;

  initial begin
    source = add_source(parent_of($sformatf("%m")));
  end

  always @(clk) begin
    if (source >= 0) begin
      source_clock[source] = clk;
    end
  end

  always @(posedge clk) begin
    take_census();
  end

  // The summary lines would follow BENCH PASS, which must stay the last
  // line of a run, so they are printed on request only.
  final begin
    end_check();
  end

endmodule

// ============================================================================
// Clock edges of one macro
// ============================================================================
// The chip enable is read at the rising edge of the design clock, before
// the flops of that edge update, which is how the macro reads it at its
// own clock edge. Edges are counted from one falling edge of the design
// clock to the next and judged there, when every edge of the rising time
// step has been seen in whatever order the simulator ran them. The runs
// have no cell delays, so the macro's edge must fall in the time step of
// the design clock's.
module macro_clock_watch (
  input wire clk,
  input wire ce_in
);

  import macro_clock_watch_pkg::*;

  int    macro         = -1;
  string path;
  wire   reference;
  int    edges         = 0;
  bit    access        = 1'b0;
  bit    unknown       = 1'b0;
  bit    rose          = 1'b0;
  bit    known_before  = 1'b0;
  int    cycle         = 0;
  real   edge_time     = 0.0;
  real   rise_time     = 0.0;

  initial begin
    path  = parent_of($sformatf("%m"));
    macro = add_macro(path);
  end

  assign reference = macro >= 0 && macro_source[macro] >= 0 ? source_clock[macro_source[macro]] : 1'b0;

  always @(posedge clk) begin
    edges++;
    edge_time = $realtime;
  end

  always @(clk) begin
    if (clk !== 1'b0 && clk !== 1'b1) begin
      unknown = 1'b1;
    end
  end

  always @(posedge reference) begin
    access    = ce_in === 1'b1;
    rise_time = $realtime;
    if (ce_in !== 1'b0 && ce_in !== 1'b1) begin
      unknown = 1'b1;
    end
    rose = 1'b1;
  end

  // Unknown enables and clocks are allowed before the first known cycle
  // only, since four-state runs start with the registers unknown.
  always @(negedge reference) begin
    if (rose) begin
      if (unknown) begin
        if (known_before) begin
          watch_fail($sformatf("clock or chip enable of %s unknown (cycle %0d)", path, cycle));
        end
        macro_blind[macro]++;
      end else begin
        known_before = 1'b1;
        judged_cycles++;
        macro_judged[macro]++;
        macro_access[macro] += access;
        macro_edges[macro]  += edges;
        if (edges > 0 && !access) begin
          watch_fail($sformatf("clock of %s rose with no access (cycle %0d)", path, cycle));
        end
        if (edges == 0 && access) begin
          watch_fail($sformatf("clock of %s did not rise at an access (cycle %0d)", path, cycle));
        end
        if (edges > 1) begin
          watch_fail($sformatf("clock of %s rose %0d times at one access (cycle %0d)", path, edges, cycle));
        end
        if (edges == 1 && edge_time != rise_time) begin
          watch_fail($sformatf("clock of %s rose %0.3f ns from the edge of the design clock (cycle %0d)", path,
                               (edge_time - rise_time) / 1ns, cycle));
        end
      end
      cycle++;
    end
    edges   = 0;
    access  = 1'b0;
    unknown = 1'b0;
    rose    = 1'b0;
  end

  final begin
    end_check();
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind tobago_ctn       macro_clock_source u_clock_source (.clk(clk));
bind ctn_slice        macro_clock_source u_clock_source (.clk(clk));
bind fakeram_256x64   macro_clock_watch  u_clock_watch  (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x256 macro_clock_watch  u_clock_watch  (.clk(clk), .ce_in(ce_in));
