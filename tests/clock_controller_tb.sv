`timescale 1ns/1ps

module clock_controller_tb;

  localparam real PIX_PERIOD = 0.941176;
  localparam real BOND_PERIOD = 2.0;
  localparam real SCAN_HIGH = 5.0;
  localparam real SCAN_LOW = 5.0;
  localparam real TOLERANCE = 0.0005;
  localparam int ITERATIONS = 400;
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
  longint     fast_edges [DOMAINS];
  longint     first_fast_pulse [DOMAINS];   // fast edge numbers of the capture pulses
  longint     second_fast_pulse [DOMAINS];
  bit         out_from_fast [DOMAINS];
  int         fast_pulses [DOMAINS];
  int         scan_pulses [DOMAINS];
  int         shift_fast_pulses [DOMAINS];
  int         shift_scan_pulses [DOMAINS];
  int         errors;
  int         seed;
  int         captures_with_pulses;
  int         captures_without_pulses;

  function automatic real period(int domain);
    return domain == 0 ? PIX_PERIOD : BOND_PERIOD;
  endfunction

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
    // Every rising edge at clk_out must be a rising edge of the fast clock or of scan_clk
    // in the same time step, and every phase must last at least half of its source's period.
    always @(posedge clk_out[domain]) begin
      if ($realtime - out_fall[domain] < period(domain) / 2.0 - TOLERANCE) begin
        $error("domain %0d: low phase of %0.4f ns before %0.3f ns", domain, $realtime - out_fall[domain], $realtime);
        errors++;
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
        $error("domain %0d: rising edge at %0.3f ns follows no source edge", domain, $realtime);
        errors++;
      end
    end

    always @(negedge clk_out[domain]) begin
      real high_phase;
      high_phase = out_from_fast[domain] ? period(domain) / 2.0 : SCAN_HIGH;
      if (out_rise[domain] >= 0.0 && $realtime - out_rise[domain] < high_phase - TOLERANCE) begin
        $error("domain %0d: high phase of %0.4f ns at %0.3f ns", domain, $realtime - out_rise[domain], $realtime);
        errors++;
      end
      out_fall[domain] = $realtime;
    end

    // The domain reset follows its port in test mode.
    always @(rst[domain] or rst_n or test_mode) begin
      #0.001;
      if (test_mode === 1'b1 && rst[domain] !== ~rst_n) begin
        $error("domain %0d: reset %b with rst_n %b in test mode", domain, rst[domain], rst_n);
        errors++;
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

  // FREE-RUNNING FAST CLOCKS, random phases
  initial begin
    real phase;
    fast_clk[0] = 1'b0;
    phase = $urandom_range(1000) * PIX_PERIOD / 1000.0;
    #(phase);
    forever begin
      #(PIX_PERIOD / 2.0);
      fast_clk[0] = ~fast_clk[0];
    end
  end

  initial begin
    real phase;
    fast_clk[1] = 1'b0;
    phase = $urandom_range(1000) * BOND_PERIOD / 1000.0;
    #(phase);
    forever begin
      #(BOND_PERIOD / 2.0);
      fast_clk[1] = ~fast_clk[1];
    end
  end

  // HELPERS
  task automatic clear_counts();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      fast_pulses[domain] = 0;
      scan_pulses[domain] = 0;
    end
  endtask

  // One scan_clk pulse. A test input change is launched 0.1 to 3.5 ns after the rising
  // edge, often within 30 ps of an edge of a fast clock, as the port timing allows.
  // With close_shift the counts of the shift so far are kept at the falling edge.
  task automatic scan_cycle(input real gap, input bit change_se, input logic se_value,
                            input bit change_occ, input logic [1:0] occ_value, input bit close_shift);
    scan_clk = 1'b1;
    fork
      begin
        #(SCAN_HIGH);
        scan_clk = 1'b0;
        if (close_shift) begin
          shift_fast_pulses = fast_pulses;
          shift_scan_pulses = scan_pulses;
          clear_counts();
        end
      end
      begin
        if (change_se || change_occ) begin
          int target;
          #($urandom_range(1000) / 1000.0 + 0.1);
          target = $urandom_range(1);
          if ($urandom_range(3) != 0) begin
            @(posedge fast_clk[target]);
            if (target == 0 && $urandom_range(1) == 1) begin
              #(PIX_PERIOD - $urandom_range(30) / 1000.0);
            end else begin
              #($urandom_range(30) / 1000.0);
            end
          end
          if (change_se) begin
            test_se = se_value;
          end
          if (change_occ) begin
            test_occ = occ_value;
          end
        end
      end
    join
    #(SCAN_LOW + gap);
  endtask

  // Over 40 ns every fast clock edge must reach clk_out.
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
    #40.0001;
    disable fork;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (window_out_edges[domain] != window_fast_edges[domain] || window_fast_edges[domain] < 19) begin
        $error("%s: domain %0d passed %0d of %0d fast edges", name, domain, window_out_edges[domain], window_fast_edges[domain]);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    captures_with_pulses = 0;
    captures_without_pulses = 0;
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
    end
    scan_rise = -1.0;

    // FUNCTIONAL, in reset and out of it
    #50;
    check_fast_window("func in reset");
    rst_n = 1'b1;
    check_fast_window("func");

    // ENTER TEST MODE
    rst_n = 1'b0;
    test_mode = 1'b1;
    test_se = 1'b1;
    #30;
    scan_cycle(0.0, 1'b0, 1'b1, 1'b0, 2'b00, 1'b0);
    clear_counts();

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      int shift_cycles;
      int capture_cycles;
      bit stopped;
      bit late_occ;
      logic [1:0] occ_before;
      logic [1:0] occ_next;

      shift_cycles = $urandom_range(2, 6);
      capture_cycles = $urandom_range(1, 3);
      stopped = $urandom_range(1);
      late_occ = ($urandom_range(7) == 0);
      rst_n = ($urandom_range(3) == 0);
      occ_next = 2'($urandom_range(3));

      // SHIFT, with test_occ changed on a shift cycle
      clear_counts();
      for (int cycle = 0; cycle < shift_cycles - 1; cycle++) begin
        scan_cycle(stopped ? $urandom_range(3000) / 1000.0 : 0.0, 1'b0, 1'b1, cycle == 0 && !late_occ, occ_next, 1'b0);
      end
      occ_before = test_occ;

      // LAST SHIFT CYCLE launches test_se low, sometimes with a new test_occ
      // Capture starts at its falling edge.
      scan_cycle(0.0, 1'b1, 1'b0, late_occ, occ_next, 1'b1);
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (shift_scan_pulses[domain] != shift_cycles || shift_fast_pulses[domain] != 0) begin
          $error("iteration %0d shift: domain %0d got %0d scan and %0d fast pulses for %0d shift cycles",
                 iteration, domain, shift_scan_pulses[domain], shift_fast_pulses[domain], shift_cycles);
          errors++;
        end
      end

      // CAPTURE: scan_clk keeps running for the slow domain or stops for a while
      if (stopped) begin
        #($urandom_range(30000) / 1000.0);
      end
      for (int cycle = 0; cycle < capture_cycles; cycle++) begin
        scan_cycle(stopped ? $urandom_range(3000) / 1000.0 : 0.0, cycle == capture_cycles - 1, 1'b1, 1'b0, 2'b00, 1'b0);
      end
      for (int domain = 0; domain < DOMAINS; domain++) begin
        bit selected;
        bit either;
        selected = test_occ[domain];
        either = late_occ && (occ_before[domain] != test_occ[domain]);
        if (scan_pulses[domain] != 0) begin
          $error("iteration %0d capture: domain %0d got %0d scan pulses", iteration, domain, scan_pulses[domain]);
          errors++;
        end
        if (either ? (fast_pulses[domain] != 0 && fast_pulses[domain] != 2)
                   : (fast_pulses[domain] != (selected ? 2 : 0))) begin
          $error("iteration %0d capture: domain %0d got %0d fast pulses with test_occ %b",
                 iteration, domain, fast_pulses[domain], selected);
          errors++;
        end
        if (fast_pulses[domain] == 2) begin
          captures_with_pulses++;
          if (second_fast_pulse[domain] != first_fast_pulse[domain] + 1) begin
            $error("iteration %0d capture: domain %0d pulses %0d fast cycles apart",
                   iteration, domain, second_fast_pulse[domain] - first_fast_pulse[domain]);
            errors++;
          end
        end else begin
          captures_without_pulses++;
        end
      end
    end

    // BACK TO FUNCTIONAL, reset held
    rst_n = 1'b0;
    test_se = 1'b0;
    #3;
    test_mode = 1'b0;
    #20;
    check_fast_window("func after test");

    if (captures_with_pulses < ITERATIONS / 2 || captures_without_pulses < ITERATIONS / 2) begin
      $error("too few captures of a kind: %0d with pulses, %0d without", captures_with_pulses, captures_without_pulses);
      errors++;
    end
    $display("captures with pulses %0d, without %0d, errors %0d", captures_with_pulses, captures_without_pulses, errors);
    if (errors == 0) begin
      $display("CLOCK CONTROLLER PASS");
    end else begin
      $display("CLOCK CONTROLLER FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(ITERATIONS * 500.0 + 2000.0);
    $error("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
