`timescale 1ns/1ps

module clock_controller_tb;

  localparam real DEFAULT_PIX_PERIOD = 0.941176;
  localparam real BOND_PERIOD = 2.0;
  localparam real SCAN_HIGH = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real LATEST_CHANGE = 4.0;   // last moment after a scan_clk rise for a test input
  localparam real CAPTURE_WINDOW = 16.0; // closing edge to the end of the capture pulses
  localparam real FAST_WINDOW = 40.0;
  localparam real TOLERANCE = 0.0005;
  localparam int PATTERNS = 48;
  localparam int DOMAINS = 2;            // 0 clk_pix, 1 clk_bond

  // STIMULUS
  logic       fast_clk [DOMAINS];
  logic       scan_clk;
  logic       test_mode;
  logic       test_se;
  logic [1:0] test_occ;
  logic       rst_n;
  wire        clk_out [DOMAINS];
  wire        rst [DOMAINS];

  // MEASUREMENT
  realtime    fast_rise [DOMAINS];
  realtime    scan_rise;
  realtime    out_rise [DOMAINS];
  realtime    out_fall [DOMAINS];
  realtime    fast_pulse_end [DOMAINS];
  longint     fast_edges [DOMAINS];
  longint     first_fast_pulse [DOMAINS];   // fast edge numbers of the capture pulses
  longint     second_fast_pulse [DOMAINS];
  bit         out_from_fast [DOMAINS];
  int         fast_pulses [DOMAINS];
  int         scan_pulses [DOMAINS];
  int         errors;
  int         seed;
  string      case_name;

  // COVERAGE OF THE STIMULUS
  int         captures_with_pulses [DOMAINS];
  int         captures_without_pulses [DOMAINS];
  int         se_falls_at [2];              // at the rising edge, at 4.0 ns
  int         se_rises_at [2];
  int         resets_low_in_capture;

  // CLK_PIX PERIOD, +pix_period_ns at run time
  function automatic real read_pix_period();
    real value;
    if (!$value$plusargs("pix_period_ns=%f", value)) begin
      value = DEFAULT_PIX_PERIOD;
    end
    return value;
  endfunction

  real pix_period = read_pix_period();

  function automatic real period(int domain);
    return domain == 0 ? pix_period : BOND_PERIOD;
  endfunction

  function automatic real random_ns(real low, real high);
    return low + $urandom_range(int'((high - low) * 1000.0)) / 1000.0;
  endfunction

  task automatic fail(input string text);
    $error("%s: %s at %0.3f ns", case_name, text, $realtime);
    errors++;
  endtask

  // DESIGN, as at the top: each controller feeds its domain's reset synchronizer
  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    clock_controller u_clock_controller (
      .fast_clk  (fast_clk[domain]),
      .scan_clk  (scan_clk),
      .test_mode (test_mode),
      .test_se   (test_se),
      .test_occ  (test_occ[domain]),
      .clk_out   (clk_out[domain])
    );

    reset_synchronizer u_reset (
      .clk         (clk_out[domain]),
      .rst_n_async (rst_n),
      .test_mode   (test_mode),
      .rst         (rst[domain])
    );

    // PULSE MONITOR
    // Every rising edge at clk_out must come with a rising edge of the fast clock or of
    // scan_clk in the same time step, and every phase must last at least half of its
    // source's period.
    always @(posedge clk_out[domain]) begin
      if ($realtime - out_fall[domain] < period(domain) / 2.0 - TOLERANCE) begin
        fail($sformatf("domain %0d low phase of %0.4f ns", domain, $realtime - out_fall[domain]));
      end
      out_rise[domain] = $realtime;
      if ($realtime - fast_rise[domain] < TOLERANCE) begin
        out_from_fast[domain] = 1'b1;
        if (fast_pulses[domain] == 0) begin
          first_fast_pulse[domain] = fast_edges[domain];
        end else if (fast_pulses[domain] == 1) begin
          second_fast_pulse[domain] = fast_edges[domain];
        end
        fast_pulses[domain]++;
      end else if ($realtime - scan_rise < TOLERANCE) begin
        out_from_fast[domain] = 1'b0;
        scan_pulses[domain]++;
      end else begin
        out_from_fast[domain] = 1'b0;
        fail($sformatf("domain %0d rising edge follows no source edge", domain));
      end
    end

    always @(negedge clk_out[domain]) begin
      real high_phase;
      high_phase = out_from_fast[domain] ? period(domain) / 2.0 : SCAN_HIGH;
      if (out_rise[domain] >= 0.0 && $realtime - out_rise[domain] < high_phase - TOLERANCE) begin
        fail($sformatf("domain %0d high phase of %0.4f ns", domain, $realtime - out_rise[domain]));
      end
      out_fall[domain] = $realtime;
      if (out_from_fast[domain]) begin
        fast_pulse_end[domain] = $realtime;
      end
    end

    // The domain reset follows its port in test mode.
    always @(rst[domain] or rst_n or test_mode) begin
      #0.001;
      if (test_mode === 1'b1 && rst[domain] !== ~rst_n) begin
        fail($sformatf("domain %0d reset %b with rst_n %b in test mode", domain, rst[domain], rst_n));
      end
    end
  end

  always @(posedge fast_clk[0]) begin
    fast_rise[0] = $realtime;
    fast_edges[0]++;
  end

  always @(posedge fast_clk[1]) begin
    fast_rise[1] = $realtime;
    fast_edges[1]++;
  end

  always @(posedge scan_clk) scan_rise = $realtime;

  // FREE-RUNNING FAST CLOCKS, phases from the seed
  initial begin
    fast_clk[0] = 1'b0;
    #(random_ns(0.0, pix_period));
    forever begin
      #(pix_period / 2.0);
      fast_clk[0] = ~fast_clk[0];
    end
  end

  initial begin
    fast_clk[1] = 1'b0;
    #(random_ns(0.0, BOND_PERIOD));
    forever begin
      #(BOND_PERIOD / 2.0);
      fast_clk[1] = ~fast_clk[1];
    end
  end

  // WINDOWS
  task automatic clear_counts();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      fast_pulses[domain] = 0;
      scan_pulses[domain] = 0;
      fast_pulse_end[domain] = -1.0;
    end
  endtask

  task automatic check_shift(input int pattern, input int cycles);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (scan_pulses[domain] != cycles || fast_pulses[domain] != 0) begin
        fail($sformatf("pattern %0d shift: domain %0d got %0d scan and %0d fast pulses for %0d shift cycles",
                       pattern, domain, scan_pulses[domain], fast_pulses[domain], cycles));
      end
    end
  endtask

  task automatic check_capture(input int pattern, input logic [1:0] select, input realtime closing);
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (scan_pulses[domain] != 0) begin
        fail($sformatf("pattern %0d capture: domain %0d got %0d scan pulses", pattern, domain, scan_pulses[domain]));
      end
      if (fast_pulses[domain] != (select[domain] ? 2 : 0)) begin
        fail($sformatf("pattern %0d capture: domain %0d got %0d fast pulses with test_occ %b",
                       pattern, domain, fast_pulses[domain], select[domain]));
      end
      if (fast_pulses[domain] == 2) begin
        if (second_fast_pulse[domain] != first_fast_pulse[domain] + 1) begin
          fail($sformatf("pattern %0d capture: domain %0d pulses %0d fast cycles apart",
                         pattern, domain, second_fast_pulse[domain] - first_fast_pulse[domain]));
        end
        if (fast_pulse_end[domain] - closing > CAPTURE_WINDOW + TOLERANCE) begin
          fail($sformatf("pattern %0d capture: domain %0d pulses end %0.3f ns after the closing edge",
                         pattern, domain, fast_pulse_end[domain] - closing));
        end
      end
      if (select[domain]) begin
        captures_with_pulses[domain]++;
      end else begin
        captures_without_pulses[domain]++;
      end
    end
  endtask

  // SCAN_CLK PULSE
  // Test inputs change at the rising edge itself or 4.0 ns after it, the two ends of the
  // protocol's window. A negative time leaves the input alone.
  task automatic scan_pulse(input real se_at, input logic se_value,
                            input real occ_at, input logic [1:0] occ_value,
                            input real reset_at, input logic reset_value);
    scan_clk = 1'b1;
    fork
      if (se_at >= 0.0) begin
        #(se_at) test_se = se_value;
      end
      if (occ_at >= 0.0) begin
        #(occ_at) test_occ = occ_value;
      end
      if (reset_at >= 0.0) begin
        #(reset_at) rst_n = reset_value;
      end
      #(SCAN_HIGH) scan_clk = 1'b0;
    join
  endtask

  // Over 40 ns every fast clock edge must reach clk_out, and each clock must give at
  // least one edge fewer than the window's whole periods.
  task automatic check_fast_window(input string name);
    int window_fast_edges [DOMAINS];
    int window_out_edges [DOMAINS];
    for (int domain = 0; domain < DOMAINS; domain++) begin
      window_fast_edges[domain] = 0;
      window_out_edges[domain] = 0;
    end
    fork
      forever begin
        @(posedge fast_clk[0]);
        window_fast_edges[0]++;
      end
      forever begin
        @(posedge fast_clk[1]);
        window_fast_edges[1]++;
      end
      forever begin
        @(posedge clk_out[0]);
        window_out_edges[0]++;
      end
      forever begin
        @(posedge clk_out[1]);
        window_out_edges[1]++;
      end
    join_none
    #(FAST_WINDOW + 0.0001);
    disable fork;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (window_out_edges[domain] != window_fast_edges[domain]
          || window_fast_edges[domain] < int'($floor(FAST_WINDOW / period(domain))) - 1) begin
        fail($sformatf("%s: domain %0d passed %0d of %0d fast edges", name, domain,
                       window_out_edges[domain], window_fast_edges[domain]));
      end
    end
  endtask

  // TEST MODE
  // Each pattern shifts, captures and returns to shift. The pulse in which test_se rises
  // opens the scan_clk gates at its falling edge, so it reaches no domain itself. A
  // capture of a fast domain stops scan_clk until test_se rises, at least 16 ns after
  // the closing edge. Idle gaps of random length move the fast clocks' phases against
  // scan_clk from one pattern to the next.
  task automatic run_patterns(input int count);
    logic [1:0] select;
    logic [1:0] next_select;
    logic       reset_level;
    realtime    closing;

    select = test_occ;
    for (int pattern = 0; pattern < count; pattern++) begin
      int  shift_cycles;
      int  select_cycle;
      int  pclk_pulses;
      real se_fall_at;
      real se_rise_at;
      real select_at;
      real reset_at;
      bit  gaps;

      // STIMULUS OF THE PATTERN
      shift_cycles = $urandom_range(2, 6);
      gaps = $urandom_range(1);
      se_fall_at = (pattern % 2 == 0) ? 0.0 : LATEST_CHANGE;
      se_rise_at = (pattern % 4 < 2) ? 0.0 : LATEST_CHANGE;
      select_at = $urandom_range(1) ? 0.0 : LATEST_CHANGE;
      select_cycle = $urandom_range(1, shift_cycles - 1);
      pclk_pulses = 0;
      reset_level = 1'b1;
      reset_at = -1.0;
      case (case_name)
        "capture_pix": next_select = 2'b01;
        "capture_bond": next_select = 2'b10;
        "capture_both": next_select = 2'b11;
        "capture_pclk": begin
          next_select = 2'b00;
          pclk_pulses = $urandom_range(1, 3);
        end
        "select_latest": begin
          next_select = 2'($urandom_range(3));
          if (pattern % 4 == 0) begin
            next_select = ~select;
          end
          select_at = LATEST_CHANGE;
          select_cycle = shift_cycles - 1;
        end
        "resets_low": begin
          next_select = 2'($urandom_range(1, 3));
          reset_level = (pattern % 3 == 2);
          reset_at = se_fall_at;
        end
        default: begin
          next_select = 2'($urandom_range(3));
          shift_cycles = $urandom_range(2, 40);
          select_cycle = $urandom_range(1, shift_cycles - 1);
        end
      endcase

      // SHIFT
      for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
        bit last;
        last = (cycle == shift_cycles);
        scan_pulse(last ? se_fall_at : -1.0, 1'b0,
                   cycle == select_cycle ? select_at : -1.0, next_select,
                   last ? reset_at : -1.0, reset_level);
        if (!last) begin
          #(SCAN_PERIOD - SCAN_HIGH + (gaps ? random_ns(0.0, 3.0) : 0.0));
        end
      end
      closing = $realtime;
      select = test_occ;
      se_falls_at[se_fall_at > 0.0]++;
      check_shift(pattern, shift_cycles);
      if (rst_n === 1'b0) begin
        resets_low_in_capture++;
      end

      // CAPTURE
      clear_counts();
      for (int cycle = 0; cycle < pclk_pulses; cycle++) begin
        #(SCAN_PERIOD - SCAN_HIGH);
        scan_pulse(-1.0, 1'b0, -1.0, 2'b00, -1.0, 1'b0);
      end
      #(CAPTURE_WINDOW - (SCAN_PERIOD - SCAN_HIGH) * pclk_pulses + random_ns(0.0, 24.0));

      // BACK TO SHIFT, the reset falling with test_se in the resets_low case
      scan_pulse(se_rise_at, 1'b1, -1.0, 2'b00,
                 case_name == "resets_low" ? se_rise_at : -1.0, 1'b0);
      se_rises_at[se_rise_at > 0.0]++;
      check_capture(pattern, select, closing);
      clear_counts();
      #(SCAN_PERIOD - SCAN_HIGH + (gaps ? random_ns(0.0, 20.0) : 0.0));
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "func";
    end
    if (pix_period <= 0.0) begin
      $fatal(1, "clk_pix period of %0.6f ns", pix_period);
    end
    $display("clk_pix period %0.6f ns", pix_period);
    void'($urandom(seed));
    errors = 0;
    resets_low_in_capture = 0;
    se_falls_at = '{0, 0};
    se_rises_at = '{0, 0};
    scan_clk = 1'b0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_occ = 2'b00;
    rst_n = 1'b0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      fast_rise[domain] = -1.0;
      fast_edges[domain] = 0;
      out_rise[domain] = -1.0;
      out_fall[domain] = -100.0;
      captures_with_pulses[domain] = 0;
      captures_without_pulses[domain] = 0;
    end
    scan_rise = -1.0;

    // FUNCTIONAL, in reset and out of it
    #50;
    check_fast_window("func in reset");
    rst_n = 1'b1;
    check_fast_window("func");

    // ENTER TEST MODE
    // The first pulse only loads the scan gate enable.
    rst_n = (case_name == "resets_low") ? 1'b0 : 1'b1;
    test_mode = 1'b1;
    test_se = 1'b1;
    #(random_ns(30.0, 40.0));
    scan_pulse(-1.0, 1'b0, -1.0, 2'b00, -1.0, 1'b0);
    clear_counts();
    #(SCAN_PERIOD - SCAN_HIGH);

    case (case_name)
      "func": run_patterns(4);
      "shift", "capture_pix", "capture_bond", "capture_both", "capture_pclk", "select_latest", "resets_low":
        run_patterns(PATTERNS);
      default: fail($sformatf("no case %s", case_name));
    endcase

    // BACK TO FUNCTIONAL, reset held
    rst_n = 1'b0;
    test_se = 1'b0;
    #3;
    test_mode = 1'b0;
    #20;
    check_fast_window("func after test in reset");
    rst_n = 1'b1;
    check_fast_window("func after test");

    // STIMULUS REACHED
    if (case_name != "func") begin
      if (se_falls_at[0] == 0 || se_falls_at[1] == 0 || se_rises_at[0] == 0 || se_rises_at[1] == 0) begin
        fail("test_se did not change at both ends of its window");
      end
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if ((case_name inside {"shift", "select_latest", "resets_low"})
            && (captures_with_pulses[domain] == 0 || captures_without_pulses[domain] == 0)) begin
          fail($sformatf("domain %0d was not both selected and unselected", domain));
        end
      end
      if (case_name == "resets_low" && resets_low_in_capture < PATTERNS / 2) begin
        fail($sformatf("reset low in only %0d captures", resets_low_in_capture));
      end
    end

    $display("%s seed %0d: captures with pulses %0d and %0d, without %0d and %0d, errors %0d",
             case_name, seed, captures_with_pulses[0], captures_with_pulses[1],
             captures_without_pulses[0], captures_without_pulses[1], errors);
    if (errors == 0) begin
      $display("CLOCK CONTROLLER PASS");
    end else begin
      $display("CLOCK CONTROLLER FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PATTERNS * 1000.0 + 2000.0);
    fail("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
