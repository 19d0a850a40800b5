`timescale 1ns/1ps

module reset_x_tb;

  localparam real DEFAULT_PIX_PERIOD = 0.941176;
  localparam real BOND_PERIOD = 2.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real BEFORE_RESET = 40.0;
  localparam real RESET_LENGTH = 300.0;
  localparam real RESET_SETTLE = 200.0;   // checks start this long after the resets fall
  localparam real AFTER_RELEASE = 4000.0;
  localparam int REPORT_LIMIT = 10;
  localparam int APB_TIMEOUT = 200;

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
  // Every input is unknown until 1 ns, and every flop and macro starts unknown.
  logic         clk_pix = 1'b0;
  logic         clk_bond = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk;
  logic         rst_pix_n;
  logic         rst_bond_n;
  logic         rst_apb_n;
  logic         test_mode;
  logic         test_se;
  logic         test_occ_pix;
  logic         test_occ_bond;
  logic [15:0]  test_si;
  wire  [15:0]  test_so;
  logic         bond_valid;
  logic [191:0] bond_code;
  logic [15:0]  bond_parity;
  logic         bond_row_start;
  logic         bond_frame_start;
  logic         raster_ready;
  wire          raster_valid;
  wire  [191:0] raster_data;
  wire          raster_frame_start;
  wire          raster_line_start;
  wire          raster_line_end;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;

  readout_slice dut (.*);

  // CLOCKS
  always #(pix_period / 2.0) clk_pix = ~clk_pix;
  always #(BOND_PERIOD / 2.0) clk_bond = ~clk_bond;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // CHECKS
  bit checking;
  int errors;
  int reports;
  int pix_samples;
  int pclk_samples;
  int raster_beats;
  int apb_reads;

  task automatic report(input string text);
    if (reports < REPORT_LIMIT) begin
      $error("%s at %0.3f ns", text, $realtime);
    end
    reports++;
    errors++;
  endtask

  // Outputs are read in the middle of their clock's cycle.
  always @(negedge clk_pix) begin
    if (checking) begin
      pix_samples++;
      if ($isunknown({raster_valid, raster_frame_start, raster_line_start, raster_line_end})) begin
        report($sformatf("raster controls valid %b, frame_start %b, line_start %b, line_end %b",
                         raster_valid, raster_frame_start, raster_line_start, raster_line_end));
      end
      if (raster_valid === 1'b1 && $isunknown(raster_data)) begin
        report($sformatf("raster_data %h with raster_valid", raster_data));
      end
      if (raster_valid === 1'b1 && raster_ready === 1'b1) begin
        raster_beats++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_irq})) begin
        report($sformatf("APB outputs pready %b, pslverr %b, irq %b", apb_pready, apb_pslverr, apb_irq));
      end
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report($sformatf("apb_prdata %h in a read's last cycle", apb_prdata));
      end
    end
  end

  // test_so is low outside shift, from the first nanosecond on.
  always @(test_so) begin
    if ($realtime > 1.0 && test_so !== '0) begin
      report($sformatf("test_so %b in functional mode", test_so));
    end
  end

  // STIMULUS
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      report($sformatf("no apb_pready for the access to %h", address));
    end else begin
      $display("%0.1f ns: %s %h %h%s", $realtime, write ? "write" : "read ", address,
               write ? data : apb_prdata, apb_pslverr ? " pslverr" : "");
      apb_reads += !write;
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic bond_beat(input bit row_start, input bit frame_start);
    @(posedge clk_bond);
    #0.2;
    bond_valid = 1'b1;
    bond_row_start = row_start | frame_start;
    bond_frame_start = frame_start;
    for (int word = 0; word < 6; word++) begin
      bond_code[32 * word +: 32] = $urandom;
    end
    for (int lane = 0; lane < 16; lane++) begin
      bond_parity[lane] = ^bond_code[12 * lane +: 12];
    end
  endtask

  task automatic bond_idle();
    @(posedge clk_bond);
    #0.2;
    bond_valid = 1'b0;
    bond_row_start = 1'b0;
    bond_frame_start = 1'b0;
  endtask

  // Ready is high three cycles in four, at random.
  always @(posedge clk_pix) begin
    if (checking) begin
      #0.1;
      raster_ready = $urandom_range(3) != 0;
    end
  end

  initial begin
    int unknown_before;
    if (pix_period <= 0.0) begin
      $fatal(1, "clk_pix period of %0.6f ns", pix_period);
    end
    $display("clk_pix period %0.6f ns", pix_period);
    void'($urandom(1));

    // The design's own assertions start with the reset, since before it every state is unknown.
    $assertoff(0, dut);

    // IDLE INPUTS, functional mode, resets high
    #1.0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    test_se = 1'b0;
    test_occ_pix = 1'b0;
    test_occ_bond = 1'b0;
    test_si = '0;
    rst_pix_n = 1'b1;
    rst_bond_n = 1'b1;
    rst_apb_n = 1'b1;
    bond_valid = 1'b0;
    bond_code = '0;
    bond_parity = '0;
    bond_row_start = 1'b0;
    bond_frame_start = 1'b0;
    raster_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // The run must start unknown, or it proves nothing.
    #(BEFORE_RESET - 1.0);
    unknown_before = $countbits({raster_valid, raster_frame_start, raster_line_start,
                                 raster_line_end, apb_irq}, 1'bx, 1'bz);
    $display("%0.1f ns: %0d of raster_valid, the three markers and apb_irq unknown before reset",
             $realtime, unknown_before);
    if (unknown_before == 0) begin
      report("every control output is known before reset: the run did not start unknown");
    end

    // RESET
    rst_pix_n = 1'b0;
    rst_bond_n = 1'b0;
    rst_apb_n = 1'b0;
    $asserton(0, dut);
    #(RESET_SETTLE);
    checking = 1'b1;
    #(RESET_LENGTH - RESET_SETTLE + 0.3);
    rst_apb_n = 1'b1;
    rst_bond_n = 1'b1;
    rst_pix_n = 1'b1;
    $display("%0.1f ns: resets released", $realtime);

    // TRAFFIC
    // APB accesses on both sides, and two short rows once the banks are cleared
    fork
      begin
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b0, 12'h100, '0);
        apb_access(1'b0, 12'h104, '0);
        apb_access(1'b0, 12'h108, '0);
        apb_access(1'b0, 12'h124, '0);
        apb_access(1'b1, 12'h004, 32'h0000_00ff);
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b0, 12'h0fc, '0);
        apb_access(1'b1, 12'h104, 32'h0000_00ff);
        apb_access(1'b0, 12'h104, '0);
      end
      begin
        #(300.0);
        bond_beat(1'b0, 1'b1);
        repeat (15) begin
          bond_beat(1'b0, 1'b0);
        end
        bond_beat(1'b1, 1'b0);
        repeat (3) begin
          bond_beat(1'b0, 1'b0);
        end
        bond_beat(1'b1, 1'b0);
        bond_idle();
      end
    join
    #(BEFORE_RESET + RESET_LENGTH + AFTER_RELEASE - $realtime);

    // SUMMARY
    $display("%0d clk_pix and %0d pclk samples, %0d raster beats, %0d APB reads", pix_samples,
             pclk_samples, raster_beats, apb_reads);
    if (raster_beats == 0 || apb_reads == 0) begin
      report("no raster beat or no APB read after the release");
    end
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
