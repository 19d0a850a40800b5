`timescale 1ns/1ps

module power_up_tb;

  localparam real DEFAULT_PIX_PERIOD = 0.941176;
  localparam real BOND_PERIOD = 2.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESETS_FALL = 0.5;
  localparam real CLOCKS_START = 4.0;
  localparam real SAMPLE_DELAY = 0.05;    // after each rising edge
  localparam int PIX_EDGES_IN_RESET = 40;
  localparam int BOND_EDGES_IN_RESET = 16;
  localparam int EDGES_AFTER_RELEASE = 40;
  localparam int REPORT_LIMIT = 10;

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
  // scan_clk idles low and raster_ready is high throughout.
  logic         clk_pix = 1'b0;
  logic         clk_bond = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_pix_n;
  logic         rst_bond_n;
  logic         rst_apb_n;
  logic         test_mode;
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

  // BOND DOMAIN STATE
  // The clk_bond domain drives no port, so the bench reads the registers that
  // its reset defines in the bond receiver: the beat numbering, the entry flag
  // and the drops that no entry has carried.
  function automatic bit bond_in_reset_state();
    return dut.u_bond_receiver.frame_seen === 1'b0 && dut.u_bond_receiver.next_beat === '0
        && dut.u_bond_receiver.row_number === '0 && dut.u_bond_receiver.frame_toggle === 1'b0
        && dut.u_bond_receiver.entry_valid === 1'b0 && dut.u_bond_receiver.pending_dropped === '0
        && dut.u_bond_receiver.pending_long_row === 1'b0;
  endfunction

  // CLOCKS
  // Each clock is low until it starts, and then runs at its rated period.
  initial begin
    #(CLOCKS_START);
    forever begin
      clk_pix = 1'b1;
      #(pix_period / 2.0);
      clk_pix = 1'b0;
      #(pix_period / 2.0);
    end
  end

  initial begin
    #(CLOCKS_START + 0.3);
    forever begin
      clk_bond = 1'b1;
      #(BOND_PERIOD / 2.0);
      clk_bond = 1'b0;
      #(BOND_PERIOD / 2.0);
    end
  end

  initial begin
    #(CLOCKS_START + 0.6);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // CHECKS
  // Each is sampled just after a rising edge of the port clock.
  int    errors;
  int    reports;
  string first_error;
  int    pix_edges;
  int    bond_edges;
  int    pix_reset_edges;
  int    bond_reset_edges;

  task automatic report(input string text);
    if (reports < REPORT_LIMIT) begin
      $error("%s at %0.3f ns", text, $realtime);
    end
    if (errors == 0) begin
      first_error = $sformatf("%s at %0.3f ns", text, $realtime);
    end
    reports++;
    errors++;
  endtask

  always @(posedge clk_pix) begin
    #(SAMPLE_DELAY);
    pix_edges++;
    if (dut.clk_pix_root !== 1'b1) begin
      report($sformatf("clk_pix edge %0d did not reach the clk_pix domain", pix_edges));
    end
    if (rst_pix_n === 1'b0) begin
      pix_reset_edges++;
      if (raster_valid !== 1'b0) begin
        report($sformatf("raster_valid %b after clk_pix edge %0d in reset", raster_valid, pix_edges));
      end
    end
  end

  always @(posedge clk_bond) begin
    #(SAMPLE_DELAY);
    bond_edges++;
    if (dut.clk_bond_root !== 1'b1) begin
      report($sformatf("clk_bond edge %0d did not reach the clk_bond domain", bond_edges));
    end
    if (rst_bond_n === 1'b0) begin
      bond_reset_edges++;
      if (!bond_in_reset_state()) begin
        report($sformatf("bond receiver not in its reset state after clk_bond edge %0d in reset", bond_edges));
      end
    end
  end

  // STIMULUS
  // The resets and test_mode settle low before the first clock edge. Each
  // falls from high, so that the design sees the edge on which its
  // asynchronous resets act.
  initial begin
    int seed;
    if (pix_period <= 0.0) begin
      $fatal(1, "clk_pix period of %0.6f ns", pix_period);
    end
    seed = -1;
    void'($value$plusargs("seed=%d", seed));
    $display("clk_pix period %0.6f ns, seed %0d", pix_period, seed);
    rst_pix_n = 1'b1;
    rst_bond_n = 1'b1;
    rst_apb_n = 1'b1;
    test_mode = 1'b1;
    #(RESETS_FALL);
    test_mode = 1'b0;
    rst_pix_n = 1'b0;
    rst_bond_n = 1'b0;
    rst_apb_n = 1'b0;

    // START STATE, reported for the script, which needs some starts away from reset
    #(CLOCKS_START - RESETS_FALL - 0.1);
    $display("start: raster_valid %b, bond receiver %s", raster_valid,
             bond_in_reset_state() ? "in its reset state" : "away from its reset state");

    // RELEASE
    wait (pix_reset_edges >= PIX_EDGES_IN_RESET && bond_reset_edges >= BOND_EDGES_IN_RESET);
    @(negedge clk_bond);
    rst_bond_n = 1'b1;
    @(negedge pclk);
    rst_apb_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (EDGES_AFTER_RELEASE) @(posedge clk_pix);
    #(2.0 * SAMPLE_DELAY);

    // SUMMARY
    $display("%0d clk_pix and %0d clk_bond edges, %0d and %0d of them in reset", pix_edges, bond_edges,
             pix_reset_edges, bond_reset_edges);
    if (pix_reset_edges < PIX_EDGES_IN_RESET || bond_reset_edges < BOND_EDGES_IN_RESET) begin
      report("too few edges in reset");
    end
    if (errors == 0) begin
      $display("POWER UP PASS");
    end else begin
      $display("POWER UP FAIL: %0d errors, the first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
