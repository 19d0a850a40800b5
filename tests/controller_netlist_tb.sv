`timescale 1ns/1fs

module controller_netlist_tb;

  localparam real DEFAULT_PIX_PERIOD = 0.941176;
  localparam real BOND_PERIOD = 2.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_HIGH = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real SCAN_LOW = SCAN_PERIOD - SCAN_HIGH;
  localparam real CAPTURE_WINDOW = 16.0;  // closing edge to the end of the capture pulses
  localparam real FUNC_WINDOW = 100.0;
  localparam int ROUNDS = 3;
  localparam int REPORT_LIMIT = 8;        // messages per case
  localparam int PIX = 0;
  localparam int BOND = 1;
  localparam int PCLK = 2;
  localparam int DOMAINS = 3;
  localparam string DOMAIN_NAME [DOMAINS] = '{"clk_pix", "clk_bond", "pclk"};

  // No two clock sources ever rise in the same femtosecond, so each flop edge is
  // matched to its source by time alone. clk_bond and pclk rise on whole picoseconds,
  // scan_clk half a picosecond after one, and clk_pix, started 0.300006 ns late,
  // on neither. The bench stops if a clk_pix period puts a rise on that grid.
  localparam real PIX_START = 0.300006;
  localparam real BOND_START = 0.7;
  localparam real PCLK_START = 3.3;
  localparam real SCAN_START = 0.0005;

  // CLK_PIX PERIOD, +pix_period_ns at run time
  function automatic real read_pix_period();
    real value;
    if (!$value$plusargs("pix_period_ns=%f", value)) begin
      value = DEFAULT_PIX_PERIOD;
    end
    return value;
  endfunction

  real pix_period = read_pix_period();

  // PORTS
  logic         clk_pix = 1'b0;
  logic         clk_bond = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_pix_n = 1'b0;
  logic         rst_bond_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         test_se = 1'b0;
  logic         test_occ_pix = 1'b0;
  logic         test_occ_bond = 1'b0;
  logic [15:0]  test_si = '0;
  wire  [15:0]  test_so;
  logic         bond_valid = 1'b0;
  logic [191:0] bond_code = '0;
  logic [15:0]  bond_parity = '0;
  logic         bond_row_start = 1'b0;
  logic         bond_frame_start = 1'b0;
  logic         raster_ready = 1'b1;
  wire          raster_valid;
  wire  [191:0] raster_data;
  wire          raster_frame_start;
  wire          raster_line_start;
  wire          raster_line_end;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;

  readout_slice dut (.*);

  // PROBES
  // The run script writes PROBES, GATES, PROBE_NAME, PROBE_DOMAIN, PROBE_LISTED,
  // PROBE_GATE and the probe_clock wires, each tied to one CLK pin. The last GATES
  // probes are the RTL clock gates, and PROBE_GATE gives the probe of the gate that
  // a flop is behind, or -1.
  `include "controller_probes.svh"

  // SOURCE EDGES
  bit      counting;
  realtime fast_rise [DOMAINS];
  realtime scan_rise = -1.0;
  longint  edge_number [DOMAINS];
  int      port_edges [DOMAINS];
  int      scan_edges;
  int      seed;

  function automatic real random_ns(real low, real high);
    return low + $urandom_range(int'((high - low) * 1000.0)) / 1000.0;
  endfunction

  function automatic void source_rise(int domain);
    if (domain == PIX && longint'($realtime * 1.0e6) % 500 == 0) begin
      $fatal(1, "clk_pix rises at %0.6f ns, on the half-picosecond grid of the other clocks",
             $realtime);
    end
    fast_rise[domain] = $realtime;
    edge_number[domain]++;
    if (counting) begin
      port_edges[domain]++;
    end
  endfunction

  initial begin
    #(PIX_START);
    forever begin
      #(pix_period / 2.0);
      if (!clk_pix) source_rise(PIX);
      clk_pix = ~clk_pix;
    end
  end

  initial begin
    #(BOND_START);
    forever begin
      #(BOND_PERIOD / 2.0);
      if (!clk_bond) source_rise(BOND);
      clk_bond = ~clk_bond;
    end
  end

  initial begin
    #(PCLK_START);
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (!pclk) source_rise(PCLK);
      pclk = ~pclk;
    end
  end

  // FLOP EDGES
  int      fast_count [PROBES];
  int      scan_count [PROBES];
  int      other_count [PROBES];
  int      unknown_count [PROBES];
  longint  first_edge [PROBES];
  longint  last_edge [PROBES];
  realtime last_fast [PROBES];

  // A flop behind a gate can see an unknown rise where its gate's functional enable
  // is unknown (after a capture from a macro that was never written, for one). That
  // rise counts as an edge of the source that rose at the same time, so the count
  // stays an upper bound. Where the gate must be open, an unknown rise fails.
  function automatic void note_edge(int probe);
    int domain;
    bit unknown;
    domain = PROBE_DOMAIN[probe];
    if (!counting) begin
      return;
    end
    unknown = PROBE_GATE[probe] >= 0 && probe_clock[probe] === 1'bx;
    unknown_count[probe] += unknown;
    if (probe_clock[probe] !== 1'b1 && !unknown) begin
      other_count[probe]++;
    end else if ($realtime == scan_rise) begin
      scan_count[probe]++;
    end else if ($realtime == fast_rise[domain]) begin
      if (fast_count[probe] == 0) begin
        first_edge[probe] = edge_number[domain];
      end
      last_edge[probe] = edge_number[domain];
      last_fast[probe] = $realtime;
      fast_count[probe]++;
    end else begin
      other_count[probe]++;
    end
  endfunction

  for (genvar probe = 0; probe < PROBES; probe++) begin : g_probe
    always @(posedge probe_clock[probe]) note_edge(probe);
  end

  // WINDOWS
  int windows [string];
  int failures [string];
  int listed_failures [string];
  int reports [string];
  longint flop_edges [string];
  int gated_short [string];
  int gated_unknown [string];

  task automatic open_window();
    for (int probe = 0; probe < PROBES; probe++) begin
      fast_count[probe] = 0;
      scan_count[probe] = 0;
      other_count[probe] = 0;
      unknown_count[probe] = 0;
      first_edge[probe] = -1;
      last_edge[probe] = -1;
      last_fast[probe] = -1.0;
    end
    port_edges = '{0, 0, 0};
    scan_edges = 0;
    counting = 1'b1;
  endtask

  task automatic report(input string case_name, input string text);
    if (reports[case_name] < REPORT_LIMIT) begin
      $error("%s: %s at %0.3f ns", case_name, text, $realtime);
    end
    reports[case_name]++;
  endtask

  // Every flop must have taken exactly the expected edges of its own domain's fast
  // clock and of scan_clk, and no edge from anything else. A closing time of zero or
  // more also asks for the fast pulses on consecutive edges within 16 ns of it.
  // A flop behind an RTL clock gate is held to this only with gates_open (test_se
  // high all through the window). Otherwise its functional enable decides, so it may
  // take fewer edges than its gate's CLK pin, but never more, and its fast edges must
  // lie within the gate's.
  task automatic close_window(input string case_name, input string label,
                              input int expected_fast [DOMAINS], input int expected_scan [DOMAINS],
                              input realtime closing, input bit gates_open);
    counting = 1'b0;
    windows[case_name]++;
    for (int probe = 0; probe < PROBES; probe++) begin
      int    domain;
      int    gate;
      bit    exact;
      string fault;
      domain = PROBE_DOMAIN[probe];
      gate = PROBE_GATE[probe];
      exact = gate < 0 || gates_open;
      flop_edges[case_name] += fast_count[probe] + scan_count[probe] + other_count[probe];
      gated_unknown[case_name] += unknown_count[probe];
      fault = "";
      if (exact && (fast_count[probe] != expected_fast[domain] || scan_count[probe] != expected_scan[domain])) begin
        fault = $sformatf("%0d %s and %0d scan_clk edges for %0d and %0d", fast_count[probe],
                          DOMAIN_NAME[domain], scan_count[probe], expected_fast[domain],
                          expected_scan[domain]);
      end else if (exact && unknown_count[probe] != 0) begin
        fault = $sformatf("%0d unknown edges", unknown_count[probe]);
      end else if (!exact && (fast_count[probe] > fast_count[gate] || scan_count[probe] > scan_count[gate])) begin
        fault = $sformatf("%0d %s and %0d scan_clk edges, more than the %0d and %0d of its gate %s",
                          fast_count[probe], DOMAIN_NAME[domain], scan_count[probe], fast_count[gate],
                          scan_count[gate], PROBE_NAME[gate]);
      end else if (!exact && fast_count[probe] > 0
                   && (first_edge[probe] < first_edge[gate] || last_edge[probe] > last_edge[gate])) begin
        fault = $sformatf("%s edges %0d to %0d, outside the %0d to %0d of its gate %s", DOMAIN_NAME[domain],
                          first_edge[probe], last_edge[probe], first_edge[gate], last_edge[gate],
                          PROBE_NAME[gate]);
      end else if (other_count[probe] != 0) begin
        fault = $sformatf("%0d edges from no source of its own", other_count[probe]);
      end else if (closing >= 0.0 && fast_count[probe] > 1 && last_edge[probe] - first_edge[probe] != fast_count[probe] - 1) begin
        fault = $sformatf("pulses %0d %s edges apart", last_edge[probe] - first_edge[probe], DOMAIN_NAME[domain]);
      end else if (closing >= 0.0 && fast_count[probe] > 0 && last_fast[probe] - closing > CAPTURE_WINDOW) begin
        fault = $sformatf("last pulse %0.3f ns after the closing edge", last_fast[probe] - closing);
      end
      if (fault == "" && !exact
          && (fast_count[probe] < fast_count[gate] || scan_count[probe] < scan_count[gate])) begin
        gated_short[case_name]++;
      end
      if (fault != "") begin
        failures[case_name]++;
        listed_failures[case_name] += PROBE_LISTED[probe];
        report(case_name, $sformatf("%s: %s (%s%s) got %s", label, PROBE_NAME[probe], DOMAIN_NAME[domain],
                                    PROBE_LISTED[probe] ? ", listed" : "", fault));
      end
    end
  endtask

  // CONTROLLER JOINS
  // The constraints hold pin A of each join, the fast gate output, low in shift and
  // pin B, the scan gate output, low in capture. Pin A is watched from the rise of a
  // pattern's first shift pulse to the closing edge, and pin B from the closing edge
  // to the end of the back-to-shift pulse, so that it brackets the capture pulses.
  // By the first shift pulse test_mode has been high for 30 ns or more, and test_se
  // since before the falling edge of an earlier scan_clk pulse, the settling that the
  // test protocol gives.
  localparam int CONTROLLERS = 2;
  localparam string CONTROLLER_NAME [CONTROLLERS] = '{"u_clock_controller_pix", "u_clock_controller_bond"};
  localparam real JOIN_SETTLE = 0.001;  // closing edge to the first level check of pin B

  wire [CONTROLLERS-1:0] join_fast;
  wire [CONTROLLERS-1:0] join_scan;

  assign join_fast[PIX] = dut.\u_clock_controller_pix.u_join .A;
  assign join_scan[PIX] = dut.\u_clock_controller_pix.u_join .B;
  assign join_fast[BOND] = dut.\u_clock_controller_bond.u_join .A;
  assign join_scan[BOND] = dut.\u_clock_controller_bond.u_join .B;

  // Window state
  bit      shift_watch;
  bit      capture_watch;
  event    capture_opened;
  int      shift_cycle;
  int      last_failing_cycle [CONTROLLERS];
  int      failing_cycles [CONTROLLERS];
  int      first_failing_cycle [CONTROLLERS];
  realtime first_departure [CONTROLLERS];
  logic    departure_value [CONTROLLERS];
  int      scan_departures [CONTROLLERS];
  int      fast_pulses [CONTROLLERS];
  int      fast_unknown [CONTROLLERS];
  realtime first_rise [CONTROLLERS];
  realtime last_fall [CONTROLLERS];

  // Totals per controller
  int      shift_patterns [CONTROLLERS];
  int      shift_cycles_checked [CONTROLLERS];
  int      shift_cycles_failing [CONTROLLERS];
  int      capture_patterns [CONTROLLERS];
  int      capture_failing [CONTROLLERS];
  int      pulsed_patterns [CONTROLLERS];
  realtime least_lead [CONTROLLERS];
  realtime least_trail [CONTROLLERS];

  // Pin A not low in the current shift cycle
  function automatic void fail_cycle(int controller, logic value);
    if (last_failing_cycle[controller] == shift_cycle) begin
      return;
    end
    last_failing_cycle[controller] = shift_cycle;
    if (failing_cycles[controller] == 0) begin
      first_failing_cycle[controller] = shift_cycle;
      first_departure[controller] = $realtime;
      departure_value[controller] = value;
    end
    failing_cycles[controller]++;
  endfunction

  function automatic void note_join_fast(int controller);
    logic value;
    value = join_fast[controller];
    if (shift_watch && value !== 1'b0) begin
      fail_cycle(controller, value);
    end
    if (capture_watch) begin
      if (value === 1'b1) begin
        if (fast_pulses[controller] == 0) begin
          first_rise[controller] = $realtime;
        end
        fast_pulses[controller]++;
      end else if (value === 1'b0) begin
        last_fall[controller] = $realtime;
      end else begin
        fast_unknown[controller]++;
      end
    end
  endfunction

  function automatic void note_join_scan(int controller);
    logic value;
    value = join_scan[controller];
    if (capture_watch && value !== 1'b0) begin
      if (scan_departures[controller] == 0) begin
        first_departure[controller] = $realtime;
        departure_value[controller] = value;
      end
      scan_departures[controller]++;
    end
  endfunction

  for (genvar controller = 0; controller < CONTROLLERS; controller++) begin : g_join
    always @(join_fast[controller]) note_join_fast(controller);
    always @(join_scan[controller]) note_join_scan(controller);
  end

  // PIN A IN SHIFT
  task automatic open_shift_watch();
    last_failing_cycle = '{0, 0};
    failing_cycles = '{0, 0};
    shift_cycle = 0;
    shift_watch = 1'b1;
  endtask

  // Before the cycle's scan_clk rise, so that a pin A already high fails the cycle
  task automatic start_shift_cycle(input int cycle);
    shift_cycle = cycle;
    for (int controller = 0; controller < CONTROLLERS; controller++) begin
      if (join_fast[controller] !== 1'b0) begin
        fail_cycle(controller, join_fast[controller]);
      end
    end
  endtask

  task automatic close_shift_watch(input int pattern, input int cycles);
    shift_watch = 1'b0;
    for (int controller = 0; controller < CONTROLLERS; controller++) begin
      shift_patterns[controller]++;
      shift_cycles_checked[controller] += cycles;
      shift_cycles_failing[controller] += failing_cycles[controller];
      if (failing_cycles[controller] != 0) begin
        report("fast_gate_low", $sformatf({"pattern %0d, %0d shift cycles: %s.u_join pin A, the fast gate ",
                                           "output, not low in %0d of them, first %b in cycle %0d at %0.3f ns, ",
                                           "window ending"},
                                          pattern, cycles, CONTROLLER_NAME[controller],
                                          failing_cycles[controller], departure_value[controller],
                                          first_failing_cycle[controller], first_departure[controller]));
      end
    end
  endtask

  // PIN B IN CAPTURE
  task automatic open_capture_watch();
    scan_departures = '{0, 0};
    fast_pulses = '{0, 0};
    fast_unknown = '{0, 0};
    first_rise = '{-1.0, -1.0};
    last_fall = '{-1.0, -1.0};
    capture_watch = 1'b1;
    -> capture_opened;
  endtask

  // A process of its own, since a fork in the sequence would change its random draws
  initial forever begin
    @(capture_opened);
    #(JOIN_SETTLE);
    for (int controller = 0; controller < CONTROLLERS; controller++) begin
      if (capture_watch && join_scan[controller] !== 1'b0) begin
        note_join_scan(controller);
      end
    end
  end

  // A selected controller must give its two capture pulses at pin A within the window,
  // and the other none. The margins of each controller's pin B count from the first and
  // to the last capture pulse of either controller, of those that gave the pulses expected.
  task automatic close_capture_watch(input int pattern, input logic [1:0] select, input realtime closing);
    realtime pattern_first_rise;
    realtime pattern_last_fall;
    capture_watch = 1'b0;
    pattern_first_rise = -1.0;
    pattern_last_fall = -1.0;
    for (int controller = 0; controller < CONTROLLERS; controller++) begin
      if (fast_pulses[controller] == 0 || fast_unknown[controller] != 0
          || fast_pulses[controller] != (select[controller] ? 2 : 0) || join_fast[controller] !== 1'b0) begin
        continue;
      end
      if (pattern_first_rise < 0.0 || first_rise[controller] < pattern_first_rise) begin
        pattern_first_rise = first_rise[controller];
      end
      if (last_fall[controller] > pattern_last_fall) begin
        pattern_last_fall = last_fall[controller];
      end
    end
    for (int controller = 0; controller < CONTROLLERS; controller++) begin
      int    expected;
      string fault;
      expected = select[controller] ? 2 : 0;
      capture_patterns[controller]++;
      fault = "";
      if (scan_departures[controller] != 0) begin
        fault = $sformatf("pin B, the scan gate output, %b at %0.3f ns, %0.3f ns after the closing edge",
                          departure_value[controller], first_departure[controller],
                          first_departure[controller] - closing);
      end else if (join_scan[controller] !== 1'b0) begin
        fault = $sformatf("pin B, the scan gate output, %b at the end of the window", join_scan[controller]);
      end else if (fast_unknown[controller] != 0) begin
        fault = $sformatf("pin A, the fast gate output, unknown %0d times", fast_unknown[controller]);
      end else if (fast_pulses[controller] != expected) begin
        fault = $sformatf("pin A, the fast gate output, %0d pulses for %0d", fast_pulses[controller], expected);
      end else if (join_fast[controller] !== 1'b0) begin
        fault = $sformatf("pin A, the fast gate output, %b at the end of the window", join_fast[controller]);
      end
      if (fault != "") begin
        capture_failing[controller]++;
        report("scan_gate_low", $sformatf("pattern %0d, select %b: %s.u_join %s, window ending", pattern, select,
                                          CONTROLLER_NAME[controller], fault));
      end else if (pattern_first_rise >= 0.0) begin
        pulsed_patterns[controller]++;
        if (pattern_first_rise - closing < least_lead[controller]) begin
          least_lead[controller] = pattern_first_rise - closing;
        end
        if ($realtime - pattern_last_fall < least_trail[controller]) begin
          least_trail[controller] = $realtime - pattern_last_fall;
        end
      end
    end
  endtask

  // SCAN_CLK PULSE
  // A negative time leaves the input alone.
  task automatic scan_pulse(input real se_at, input logic se_value,
                            input real occ_at, input logic [1:0] occ_value);
    scan_rise = $realtime;
    if (counting) begin
      scan_edges++;
    end
    scan_clk = 1'b1;
    fork
      if (se_at >= 0.0) begin
        #(se_at) test_se = se_value;
      end
      if (occ_at >= 0.0) begin
        #(occ_at) {test_occ_bond, test_occ_pix} = occ_value;
      end
      #(SCAN_HIGH) scan_clk = 1'b0;
    join
  endtask

  // FUNCTIONAL
  // scan_clk keeps pulsing, and none of its edges may reach a flop. Each source must
  // give at least one edge fewer than the window's whole periods.
  function automatic int fewest_edges(real period);
    return int'($floor(FUNC_WINDOW / period)) - 1;
  endfunction

  task automatic func_window(input string label);
    int expected_scan [DOMAINS];
    open_window();
    repeat (int'(FUNC_WINDOW / SCAN_PERIOD)) begin
      scan_pulse(-1.0, 1'b0, -1.0, 2'b00);
      #(SCAN_LOW);
    end
    expected_scan = '{0, 0, 0};
    if (port_edges[PIX] < fewest_edges(pix_period) || port_edges[BOND] < fewest_edges(BOND_PERIOD)
        || port_edges[PCLK] < fewest_edges(PCLK_PERIOD)) begin
      report("func", $sformatf("%s: only %0d, %0d and %0d source edges", label, port_edges[PIX],
                               port_edges[BOND], port_edges[PCLK]));
    end
    close_window("func", label, port_edges, expected_scan, -1.0, 1'b0);
  endtask

  // TEST PATTERN
  // Shift, capture and back to shift, as the test protocol has them. The select is
  // set 1 ns into the first shift pulse, at least two periods before the closing
  // pulse, and held until the next pattern. test_se falls in the closing pulse and
  // rises in the back-to-shift pulse at least 16 ns after the closing edge, 1.0 or
  // 4.0 ns after the rising edge.
  task automatic run_pattern(input string case_name, input int pattern, input logic [1:0] select);
    int      shift_cycles;
    int      pclk_pulses;
    int      expected_fast [DOMAINS];
    int      expected_scan [DOMAINS];
    real     se_fall_at;
    real     se_rise_at;
    realtime closing;

    shift_cycles = $urandom_range(3, 12);
    pclk_pulses = (select == 2'b00) ? $urandom_range(1, 3) : 0;
    se_fall_at = pattern % 2 ? 4.0 : 1.0;
    se_rise_at = pattern % 4 < 2 ? 1.0 : 4.0;

    // SHIFT
    open_window();
    open_shift_watch();
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      start_shift_cycle(cycle);
      scan_pulse(cycle == shift_cycles ? se_fall_at : -1.0, 1'b0, cycle == 1 ? 1.0 : -1.0, select);
      if (cycle < shift_cycles) begin
        #(SCAN_LOW + random_ns(0.0, 3.0));
      end
    end
    closing = $realtime;
    close_shift_watch(pattern, shift_cycles);
    expected_fast = '{0, 0, 0};
    expected_scan = '{shift_cycles, shift_cycles, shift_cycles};
    close_window("shift", $sformatf("pattern %0d, %0d shift cycles", pattern, shift_cycles),
                 expected_fast, expected_scan, -1.0, 1'b1);

    // CAPTURE
    open_capture_watch();
    open_window();
    for (int cycle = 0; cycle < pclk_pulses; cycle++) begin
      #(SCAN_LOW);
      scan_pulse(-1.0, 1'b0, -1.0, 2'b00);
    end
    #(CAPTURE_WINDOW - SCAN_LOW * pclk_pulses + random_ns(0.0, 20.0));
    scan_pulse(se_rise_at, 1'b1, -1.0, 2'b00);
    close_capture_watch(pattern, select, closing);
    expected_fast = '{select[0] ? 2 : 0, select[1] ? 2 : 0, 0};
    expected_scan = '{0, 0, scan_edges};
    if (scan_edges != pclk_pulses + 1) begin
      report(case_name, $sformatf("pattern %0d: %0d scan_clk edges in capture", pattern, scan_edges));
    end
    close_window(case_name, $sformatf("pattern %0d, select %b, %0d pclk capture pulses", pattern, select,
                                      pclk_pulses), expected_fast, expected_scan, closing, 1'b0);
    #(SCAN_LOW + random_ns(0.0, 20.0));
  endtask

  // SEQUENCE
  string cases [6] = '{"func", "shift", "capture_pix", "capture_bond", "capture_both", "capture_pclk"};
  logic [1:0] selects [4] = '{2'b01, 2'b10, 2'b00, 2'b11};
  string select_cases [4] = '{"capture_pix", "capture_bond", "capture_pclk", "capture_both"};
  string held_cases [2] = '{"scan_gate_low", "fast_gate_low"};

  initial begin
    int listed;
    int gated;
    int per_domain [DOMAINS];
    bit passed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (pix_period <= 0.0) begin
      $fatal(1, "clk_pix period of %0.6f ns", pix_period);
    end
    $display("clk_pix period %0.6f ns", pix_period);
    void'($urandom(seed));
    per_domain = '{0, 0, 0};
    listed = 0;
    gated = 0;
    for (int probe = 0; probe < PROBES - GATES; probe++) begin
      per_domain[PROBE_DOMAIN[probe]]++;
      listed += PROBE_LISTED[probe];
      gated += PROBE_GATE[probe] >= 0;
    end
    $display("%0d flops probed: %0d clk_pix, %0d clk_bond, %0d pclk, %0d of them listed", PROBES - GATES,
             per_domain[PIX], per_domain[BOND], per_domain[PCLK], listed);
    if (GATES > 0) begin
      per_domain = '{0, 0, 0};
      for (int probe = PROBES - GATES; probe < PROBES; probe++) begin
        per_domain[PROBE_DOMAIN[probe]]++;
      end
      $display("%0d RTL clock gates probed: %0d clk_pix, %0d clk_bond, %0d pclk, %0d flops behind them", GATES,
               per_domain[PIX], per_domain[BOND], per_domain[PCLK], gated);
    end
    foreach (cases[index]) begin
      windows[cases[index]] = 0;
      failures[cases[index]] = 0;
      listed_failures[cases[index]] = 0;
      reports[cases[index]] = 0;
      flop_edges[cases[index]] = 0;
      gated_short[cases[index]] = 0;
      gated_unknown[cases[index]] = 0;
    end
    foreach (held_cases[index]) begin
      reports[held_cases[index]] = 0;
    end
    for (int controller = 0; controller < CONTROLLERS; controller++) begin
      least_lead[controller] = 1.0e9;
      least_trail[controller] = 1.0e9;
    end

    // FUNCTIONAL, in reset and out of it
    #(SCAN_START);
    #50.0;
    func_window("func in reset");
    rst_pix_n = 1'b1;
    rst_bond_n = 1'b1;
    rst_apb_n = 1'b1;
    func_window("func");

    // ENTER TEST MODE
    // The first pulse only loads the scan gate enables.
    test_mode = 1'b1;
    test_se = 1'b1;
    #(random_ns(30.0, 40.0));
    scan_pulse(-1.0, 1'b0, -1.0, 2'b00);
    #(SCAN_LOW);

    for (int round = 0; round < ROUNDS; round++) begin
      foreach (selects[index]) begin
        run_pattern(select_cases[index], round * 4 + index, selects[index]);
      end
    end

    // BACK TO FUNCTIONAL, reset held
    rst_pix_n = 1'b0;
    rst_bond_n = 1'b0;
    rst_apb_n = 1'b0;
    test_se = 1'b0;
    #3.0;
    test_mode = 1'b0;
    #20.0;
    func_window("func after test in reset");
    rst_pix_n = 1'b1;
    rst_bond_n = 1'b1;
    rst_apb_n = 1'b1;
    func_window("func after test");

    // RESULTS
    passed = 1'b1;
    foreach (cases[index]) begin
      string name;
      name = cases[index];
      if (windows[name] == 0 || reports[name] != 0) begin
        passed = 1'b0;
      end
      $display("CASE %s %s: %0d windows, %0d flop edges, %0d flop windows failing, %0d of them listed%s",
               name, windows[name] != 0 && reports[name] == 0 ? "PASS" : "FAIL", windows[name],
               flop_edges[name], failures[name], listed_failures[name],
               GATES > 0 ? $sformatf(", %0d gated windows short of their gate, %0d unknown gated edges",
                                     gated_short[name], gated_unknown[name]) : "");
    end

    // HELD JOIN INPUTS
    // Each controller must have been checked in shift and in captures with fast pulses.
    begin
      string scan_text;
      string fast_text;
      bit    scan_passed;
      bit    fast_passed;
      scan_text = "";
      fast_text = "";
      scan_passed = reports["scan_gate_low"] == 0;
      fast_passed = reports["fast_gate_low"] == 0;
      for (int controller = 0; controller < CONTROLLERS; controller++) begin
        scan_passed &= capture_patterns[controller] > 0 && pulsed_patterns[controller] > 0;
        fast_passed &= shift_patterns[controller] > 0 && shift_cycles_checked[controller] > 0;
        scan_text = {scan_text, controller > 0 ? "; " : "",
                     $sformatf("%s %0d capture patterns, %0d failing", CONTROLLER_NAME[controller],
                               capture_patterns[controller], capture_failing[controller])};
        if (pulsed_patterns[controller] > 0) begin
          scan_text = {scan_text, $sformatf({", pin B low from %0.3f ns or more before the first capture ",
                                             "pulse to %0.3f ns or more after the last in the %0d with fast ",
                                             "capture pulses"},
                                            least_lead[controller], least_trail[controller],
                                            pulsed_patterns[controller])};
        end
        fast_text = {fast_text, controller > 0 ? "; " : "",
                     $sformatf("%s %0d shift cycles in %0d patterns, %0d failing", CONTROLLER_NAME[controller],
                               shift_cycles_checked[controller], shift_patterns[controller],
                               shift_cycles_failing[controller])};
      end
      passed &= scan_passed && fast_passed;
      $display("CASE scan_gate_low %s: %s", scan_passed ? "PASS" : "FAIL", scan_text);
      $display("CASE fast_gate_low %s: %s", fast_passed ? "PASS" : "FAIL", fast_text);
    end
    $display("%0.1f ns simulated, seed %0d", $realtime, seed);
    if (passed) begin
      $display("CONTROLLER NETLIST PASS");
    end else begin
      $display("CONTROLLER NETLIST FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000.0;
    $error("watchdog: the sequence did not finish");
    $display("CONTROLLER NETLIST FAIL");
    $finish;
  end

endmodule
