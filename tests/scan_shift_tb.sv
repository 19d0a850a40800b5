`timescale 1ns/1ps

module scan_shift_tb;

  localparam real DEFAULT_PIX_PERIOD = 0.941176;
  localparam real BOND_PERIOD = 2.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real INPUT_DELAY = 1.0;     // test inputs change after a scan_clk rising edge
  localparam real SAMPLE_DELAY = 9.0;    // outputs are read just before the next one
  localparam int CHAINS = 16;
  localparam int WARM_UP = 8;            // scan_clk pulses before the pattern starts
  localparam int REPORT_LIMIT = 10;
  localparam int FUNCTIONAL_BITS = 259;  // bond bus, raster_ready and the APB inputs
  localparam int LONGEST_GAP_PS = 3333;  // between free changes, so a cycle holds three or more
  localparam int RESET_WINDOW_PS = 4000; // the tester's window after a scan_clk rising edge

  // CHAIN_LENGTH, LONGEST_CHAIN and FLOP_POLARITY, written by the runner from the chain list
  `include "scan_chains.svh"

  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + 16;

  // CLK_PIX PERIOD, +pix_period_ns at run time
  function automatic real read_pix_period();
    real value;
    if (!$value$plusargs("pix_period_ns=%f", value)) begin
      value = DEFAULT_PIX_PERIOD;
    end
    return value;
  endfunction

  real pix_period = read_pix_period();

  // +async_inputs drives the functional inputs apart from scan_clk
  bit async_inputs = $test$plusargs("async_inputs");

  // PORTS
  logic         clk_pix = 1'b0;
  logic         clk_bond = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_pix_n = 1'b1;
  logic         rst_bond_n = 1'b1;
  logic         rst_apb_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         test_se = 1'b1;
  logic         test_occ_pix = 1'b0;
  logic         test_occ_bond = 1'b0;
  logic [15:0]  test_si = '0;
  wire  [15:0]  test_so;
  logic         bond_valid = 1'b0;
  logic [191:0] bond_code = '0;
  logic [15:0]  bond_parity = '0;
  logic         bond_row_start = 1'b0;
  logic         bond_frame_start = 1'b0;
  logic         raster_ready = 1'b0;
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

  wire  [LONGEST_CHAIN-1:0] flop_state [CHAINS];

  readout_slice dut (.*);

  // Every flop's QN, by chain and position
  `include "scan_probes.svh"

  // GATES, the forces on the RTL clock gates' functional enables and gate_enables_low()
  `include "gate_enables.svh"

  // FREE-RUNNING FUNCTIONAL CLOCKS
  always #(pix_period / 2.0) clk_pix = ~clk_pix;
  always #(BOND_PERIOD / 2.0) clk_bond = ~clk_bond;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // PATTERN
  logic pattern [CHAINS][SHIFT_CYCLES];
  int   so_errors [CHAINS];
  int   flop_errors [CHAINS];
  int   so_checked [CHAINS];
  int   flops_checked;
  int   reports;

  // Functional inputs and resets take random values in every cycle, to show that
  // nothing but the chains moves the scan flops in shift.
  task automatic randomize_functional_inputs();
    randomize_port_inputs();
    randomize_resets();
  endtask

  task automatic randomize_port_inputs();
    bond_valid = $urandom_range(1);
    for (int word = 0; word < 6; word++) begin
      bond_code[32 * word +: 32] = $urandom;
    end
    bond_parity = $urandom;
    bond_row_start = $urandom_range(1);
    bond_frame_start = $urandom_range(1);
    raster_ready = $urandom_range(1);
    apb_psel = $urandom_range(1);
    apb_penable = $urandom_range(1);
    apb_pwrite = $urandom_range(1);
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  task automatic randomize_resets();
    rst_pix_n = $urandom_range(1);
    rst_bond_n = $urandom_range(1);
    rst_apb_n = $urandom_range(1);
  endtask

  // ASYNCHRONOUS INPUTS
  // With +async_inputs the bond bus, raster_ready and the APB inputs change at
  // random times, independent of scan_clk, and also in the same time step as each
  // of its rising edges, where a flop that took D would race with them. Every
  // other free change inverts every bit, so each bit toggles in every cycle.
  int functional_changes;
  int edge_changes;
  int windows_checked;
  int windows_short;
  logic [FUNCTIONAL_BITS-1:0] toggled = '0;

  function automatic logic [FUNCTIONAL_BITS-1:0] functional_inputs();
    return {bond_valid, bond_code, bond_parity, bond_row_start, bond_frame_start, raster_ready,
            apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata};
  endfunction

  function automatic logic [FUNCTIONAL_BITS-1:0] random_functional_inputs();
    logic [FUNCTIONAL_BITS+31:0] value;
    for (int word = 0; word * 32 < FUNCTIONAL_BITS; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value[FUNCTIONAL_BITS-1:0];
  endfunction

  task automatic drive_functional_inputs(input logic [FUNCTIONAL_BITS-1:0] value);
    toggled |= functional_inputs() ^ value;
    {bond_valid, bond_code, bond_parity, bond_row_start, bond_frame_start, raster_ready,
     apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = value;
    functional_changes++;
  endtask

  task automatic drive_free_inputs();
    bit invert = 1'b0;
    forever begin
      #($urandom_range(LONGEST_GAP_PS, 1) / 1000.0);
      drive_functional_inputs(invert ? ~functional_inputs() : random_functional_inputs());
      invert = ~invert;
    end
  endtask

  always @(posedge scan_clk) begin
    if (async_inputs) begin
      drive_functional_inputs(random_functional_inputs());
      edge_changes++;
    end
  end

  // The resets change once a cycle, at a random time inside the tester's window.
  task automatic change_resets_in_window();
    fork
      begin
        #($urandom_range(RESET_WINDOW_PS, 1) / 1000.0);
        randomize_resets();
      end
    join_none
  endtask

  // Every functional input bit must have changed since the last sample.
  task automatic check_toggles(input int cycle);
    int unchanged;
    unchanged = FUNCTIONAL_BITS - $countones(toggled);
    windows_checked++;
    if (unchanged != 0) begin
      windows_short++;
      report($sformatf("cycle %0d: %0d functional input bits did not toggle", cycle, unchanged));
    end
    toggled = '0;
  endtask

  task automatic report(input string text);
    if (reports < REPORT_LIMIT) begin
      $error("%s", text);
    end
    reports++;
  endtask

  // Before the edge that ends cycle `cycle`, flop `position` of a chain holds the
  // pattern bit of cycle `cycle - 1 - position`, inverted where its polarity is 1.
  task automatic check_chains(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      int index = cycle - length;
      logic expected;
      if (index >= 0) begin
        expected = pattern[chain][index] ^ ~FLOP_POLARITY[chain][length - 1];
        so_checked[chain]++;
        if (test_so[chain] !== expected) begin
          so_errors[chain]++;
          report($sformatf("chain %0d: test_so %b, expected %b, pattern bit %0d", chain,
                           test_so[chain], expected, index));
        end
      end
      for (int position = 0; position < length && position < cycle; position++) begin
        expected = ~(pattern[chain][cycle - 1 - position] ^ FLOP_POLARITY[chain][position]);
        flops_checked++;
        if (flop_state[chain][position] !== expected) begin
          flop_errors[chain]++;
          report($sformatf("chain %0d: flop %0d QN %b, expected %b, pattern bit %0d", chain,
                           position, flop_state[chain][position], expected, cycle - 1 - position));
        end
      end
    end
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);
  endtask

  initial begin
    int seed;
    int total_errors;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (pix_period <= 0.0) begin
      $fatal(1, "clk_pix period of %0.6f ns", pix_period);
    end
    $display("clk_pix period %0.6f ns", pix_period);
    void'($urandom(seed));
    if (async_inputs) begin
      $display("functional inputs asynchronous to scan_clk, resets within %0d ps of its rising edges",
               RESET_WINDOW_PS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
    end
    $display("shift of %0d cycles, longest chain %0d flops", SHIFT_CYCLES, LONGEST_CHAIN);

    // WARM-UP
    // The controllers open their scan_clk gates at the first falling edge of scan_clk
    // with test_se high and close their fast gates a few fast edges later.
    if (async_inputs) begin
      fork
        drive_free_inputs();
      join_none
    end
    #(3 * SCAN_PERIOD);
    repeat (WARM_UP) begin
      scan_pulse();
    end

    // SHIFT
    // Cycle `cycle` starts at a rising edge of scan_clk, which captures the bit of
    // the cycle before. Its own bit is driven 1 ns later.
    for (int cycle = 0; cycle <= SHIFT_CYCLES; cycle++) begin
      scan_clk = 1'b1;
      if (async_inputs) begin
        change_resets_in_window();
      end
      #(INPUT_DELAY);
      if (cycle < SHIFT_CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          test_si[chain] = pattern[chain][cycle];
        end
      end
      if (!async_inputs) begin
        randomize_functional_inputs();
      end
      #(SCAN_PERIOD / 2.0 - INPUT_DELAY);
      scan_clk = 1'b0;
      #(SAMPLE_DELAY - SCAN_PERIOD / 2.0);
      check_chains(cycle);
      if (async_inputs) begin
        check_toggles(cycle);
      end
      #(SCAN_PERIOD - SAMPLE_DELAY);
    end

    // SUMMARY
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, output %s, %5d bits checked at test_so, %0d mismatches at test_so, %0d at flops",
               chain, CHAIN_LENGTH[chain], FLOP_POLARITY[chain][CHAIN_LENGTH[chain] - 1] ? "true" : "inverted",
               so_checked[chain], so_errors[chain], flop_errors[chain]);
      total_errors += so_errors[chain] + flop_errors[chain];
      if (so_checked[chain] < LONGEST_CHAIN) begin
        $error("chain %0d: only %0d bits reached test_so", chain, so_checked[chain]);
        total_errors++;
      end
    end
    $display("%0d flop states checked", flops_checked);
    if (async_inputs) begin
      $display("%0d functional input changes, %0d of them at scan_clk rising edges, every bit toggled in %0d of %0d cycles",
               functional_changes, edge_changes, windows_checked - windows_short, windows_checked);
      total_errors += windows_short;
      if (windows_checked != SHIFT_CYCLES + 1) begin
        $error("functional inputs checked in %0d cycles, not %0d", windows_checked, SHIFT_CYCLES + 1);
        total_errors++;
      end
    end
    if (GATES > 0) begin
      int held;
      held = gate_enables_low();
      $display("%0d of %0d gate enables held at 0", held, GATES);
      if (held != GATES) begin
        $error("%0d gate enables left 0", GATES - held);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d mismatches", total_errors);
    end
    $finish;
  end

endmodule
