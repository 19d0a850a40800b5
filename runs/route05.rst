route05: sign-off under the corrected limits
============================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 56f71d1, 8
threads, with an empty build folder. The flow took 4.6 minutes and the
sign-off command about 32; the clock report and the views before it and the
project's own checks, the path report and the picture after it took the rest
of the 40 minutes. The limits are those of the specification after its
correction: bond and test-mode scan ports count from their clock's edge at the
port, the size limit is 80,000 cells and the die may not exceed 68,200 µm².

Verdict, as printed::

  PASS  rebuilt      15 of 15 items passed, 24 s
  PASS  slack        63 of 63 items passed, 652 s
  PASS  gatesim      22 of 22 items passed, 1390 s
  PASS  drc          3 of 3 items passed, 1826 s
  PASS  clocks       33 of 33 items passed, 1873 s
  PASS  sdc          32 of 32 items passed, 1875 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       3 of 3 items passed, 33 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS readout_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record

signoff/pending was empty. The clone had no copy of the locked limits beside
it, so the lock check had nothing to compare; the configuration includes the
limits file, which equals the specification's. The record check wrote
runs/signoff.csv, which is committed from this run.

One of the project's own checks failed: the floorplan and scan check found
the 273 buffers of the new scan enable tree with their supply pins open on the
placed layout::

  FAIL: scan_enable_buffer_0_0/VDD is not on a supply net
  FAIL: 541 more of the kind 'supply'

The tree is built after the grid's global connection, and a later stage joined
the pins, so the routed layout was whole (sign-off's grid and LVS checks
pass). Commit 27cbf6b joins them where the tree is built. A build of that
commit gave the same routed netlist, DEF and parasitics as this run, byte for
byte. All other own checks passed: the clock report and its self-test, SLVT and
utilization and their self-test, the path report, the controller simulation
in its eight cases with all seven broken controllers caught, the scan shift
and four-state reset simulations on the routed netlist, the views and the
picture.

What changed since route04
--------------------------

* Constraints. test_se is timed in shift and capture, from the scan_clk edge
  at the port, and in capture every scan enable pin is bounded to 7.82 ns, the
  first clk_pix capture pulse (interface, Test protocol). test_si and test_so
  count from the scan_clk edge at the port. The test-mode resets are bounded
  per domain to the first edge that can clock it. The bond late budget is
  900 ps from the clk_bond edge at the port, without the mean insertion.
* Scan enable tree. In route04 test_se reached its 8,824 pins through a chain
  of slew buffers 18 deep and 2.3 ns long. A tree built by location before
  repair (256, 16 and one buffer) replaces it, and hold repair pads its root.
* Macro clock branches. With the tree in place, bank_0_2's branch was built
  11.7 ps short and the trim after routing left it at 284.2 ps, under the
  plan's 285 ps. The branch builder may now take one cell more than the
  distance asks, and every macro lands 291.5 to 295.8 ps.
* Views: a timing model for each mode and corner, the abstract with the pins
  cut out of its blockages, all committed in views/ and held by the rebuilt
  check. Tests: the controller simulation in eight cases, the fill-tag wrap
  and row 1535 as extra benches, the release window after a pixel reset, and
  three faults planted by sign-off.

Figures
-------

============================== ======================== =========================
figure                         route04                  route05
============================== ======================== =========================
setup slack, SS, every mode    +87.4 ps                 +62.0 ps
setup slack, TT and FF         +190.2 ps, +240.6 ps     +197.4 ps, +249.8 ps
hold slack, SS, TT, FF         +24.5, +15.7, +6.3 ps    +31.7, +15.8, +5.4 ps
router violations, DRC         0, 0 (141 of 704         0, 0 (141 of 704
                               windows)                 windows)
static IR drop, VDD and VSS    2.94%, 2.78%             2.93%, 2.78%
power, workload, TT            98.8 mW                  98.4 mW (78.3 in macros)
placed cells, synthesis        39,987, 33,043           39,758, 33,043
die area                       67,963 µm²               67,963 µm²
utilization, routed            55.4%                    55.3%
SLVT share                     3.4%                     2.5%
coverage, lines and branches   100%, 99.7%              100%, 100% (99.7% by the
                                                        main bench alone)
mutants                        30 of 30, 20 of 20       30 of 30, 20 of 20
row time, latency              1,024, 21 cycles         1,024, 21 cycles
============================== ======================== =========================

Route04's figures were timed under the first limits, so the two columns do not
compare path for path. The worst setup path at SS runs from a defect table's
read data into the walker's queue (+62.0 ps). The worst hold path at FF is a
bank write-data bit, ``u_frame_banks.write_word[157]`` into
``u_bank_0_2``'s ``wd_in[157]`` (+5.4 ps). Hold repair left it above its 10 ps
margin, and the trim of the macro clock branches after routing slowed the bank
clock at FF by the rest. A try with a 20 ps hold margin added 1,450 hold
buffers and read +5.1 ps on this path, so the margin is not the cause; a hold
pass after the trim is the next step.

Clock insertion (``make clock-report``, routed database with extracted
parasitics, SS, ps; func shown, the test modes give the same clk_pix and
clk_bond figures to 0.1 ps)::

  mode     clock     kind    sinks      min     mean      max     skew
  func     clk_pix   flops    8271    309.6    318.1    331.8     22.3
  func     clk_pix   macros     14    291.5    293.4    295.8      4.3
  func     clk_pix   all      8285    291.5    318.0    331.8     40.3
  func     clk_bond  all       530    138.6    145.1    155.9     17.3
  func     pclk      all       107    141.3    142.0    142.7      1.4
  shift    scan_clk  pix      8276    256.8    283.2    297.1     40.3
  shift    scan_clk  bond      521    246.9    253.4    264.2     17.3
  shift    scan_clk  pclk      109     47.2    153.1    179.8    132.5

Worst paths by class
--------------------

``make path-classes`` times each class on the routed database with the flow's
extracted parasitics, setup at SS and hold at FF, in each mode. Its figures
differ from sign-off's, which extracts its own parasitics: the worst setup path
there reads +62.0 ps, and here the worst class reads +40.4 ps. For each class
it gives the endpoints that the class reaches, the worst path, its depth in
cells after the launch point and the pin at which the path gains the most
delay. A class whose hold is cut by its exception shows no hold path. The test
classes are listed in shift and capture only, and the functional classes in
func, where they are the same as in the test modes.

Setup at SS
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 40 6 18

   * - class
     - mode
     - endpoints
     - slack (ps)
     - worst path
     - depth
     - largest step (ps)
   * - clk_pix register to register
     - func
     - 16483
     - 40.4
     - ``u_transpose_correct.picked_partner[122]/QN`` to ``u_transpose_correct.pixel_data[96]/D``
     - 14
     - ``_38240_/Y`` 77
   * - bank read into transpose
     - func
     - 4824
     - 289.2
     - ``u_frame_banks.u_bank_1_0.u_macro/rd_out[222]`` to ``u_transpose_correct.slot_line_stale[2][0]/D``
     - 6
     - ``remap9701/Y`` 68
   * - walker compare and advance
     - func
     - 1412
     - 134.1
     - ``u_defect_walker.head_address[0][0]/QN`` to ``u_defect_walker.in_range[0]/D``
     - 17
     - ``_58287_/Y`` 56
   * - FIFO read
     - func
     - 248
     - 556.0
     - ``u_crossing_fifo.u_fifo_ram_3.u_macro/rdata_out[22]`` to ``u_crossing_fifo.read_data[214]/D``
     - 1
     - ``_55286_/Y`` 72
   * - FIFO read data into walker
     - func
     - 824
     - 135.2
     - ``u_crossing_fifo.read_data[227]/QN`` to ``u_defect_walker.queue[1][1][28]/D``
     - 16
     - ``_57211_/Y`` 68
   * - macro inputs
     - func
     - 2281
     - 113.0
     - ``u_defect_walker.queue[0][0][13]/QN`` to ``u_crossing_fifo.u_fifo_ram_3.u_macro/raddr_in[4]``
     - 16
     - ``rebuffer3587/Y`` 69
   * - macro outputs
     - func
     - 5290
     - 58.7
     - ``u_defect_walker.u_table_0.u_macro/rd_out[25]`` to ``u_defect_walker.queue[0][0][30]/D``
     - 12
     - ``_57576_/SN`` 75
   * - clk_bond register to register
     - func
     - 801
     - 891.9
     - ``u_crossing_fifo.write_gray[3]/QN`` to ``u_bond_receiver.pending_dropped[1]/D``
     - 23
     - ``_55749_/Y`` 67
   * - bond inputs
     - func
     - 211
     - 913.8
     - ``bond_code[7]`` to ``u_bond_receiver.input_code[7]/D``
     - 7
     - ``hold11357/Y`` 42
   * - raster_ready
     - func
     - 197
     - 94.7
     - ``raster_ready`` to ``u_raster_output.spare_valid/D``
     - 8
     - ``_59116_/Y`` 65
   * - raster outputs
     - func
     - 196
     - 181.7
     - ``u_raster_output.raster_valid/QN`` to ``raster_valid``
     - 2
     - ``output1043/Y`` 102
   * - APB inputs
     - func
     - 118
     - 922.1
     - ``apb_paddr[10]`` to ``apb_prdata[18]``
     - 17
     - ``rebuffer3235/Y`` 79
   * - APB outputs
     - func
     - 35
     - 922.1
     - ``apb_paddr[10]`` to ``apb_prdata[18]``
     - 17
     - ``rebuffer3235/Y`` 79
   * - pclk register to register
     - func
     - 180
     - 9021.3
     - ``u_reset_apb.release_stages[1]/QN`` to ``u_apb_registers.pixel_rdata[16]/D``
     - 9
     - ``rebuffer3266/Y`` 91
   * - crossing, write pointer
     - func
     - 7
     - 657.1
     - ``u_crossing_fifo.write_gray[4]/QN`` to ``u_crossing_fifo.u_sync_write_pointer.first_stage[4]/D``
     - 6
     - ``_35892_/Y`` 41
   * - crossing, read pointer
     - func
     - 7
     - 793.0
     - ``u_crossing_fifo.read_gray[4]/QN`` to ``u_crossing_fifo.u_sync_read_pointer.first_stage[4]/D``
     - 1
     - ``_59047_/Y`` 29
   * - crossing, FIFO write reset
     - func
     - 1
     - 749.8
     - ``u_reset_fifo_write.release_stages[1]/QN`` to ``u_crossing_fifo.u_sync_write_reset.first_stage/D``
     - 3
     - ``u_reset_fifo_write.u_select/Y`` 42
   * - crossing, register request
     - func
     - 1
     - 359.3
     - ``u_apb_registers.cross_request/QN`` to ``u_pixel_registers.u_sync_request.first_stage/D``
     - 12
     - ``hold10664/Y`` 45
   * - crossing, request fields
     - func
     - 41
     - 1289.4
     - ``u_apb_registers.cross_wdata[22]/QN`` to ``u_pixel_registers.held_wdata[22]/D``
     - 13
     - ``hold12047/Y`` 58
   * - crossing, acknowledge and status
     - func
     - 10
     - 9735.7
     - ``u_pixel_registers.status_sticky[7]/QN`` to ``u_apb_registers.u_sync_status.first_stage[7]/D``
     - 2
     - ``load_slew8262/Y`` 76
   * - crossing, response fields
     - func
     - 33
     - 19626.3
     - ``u_pixel_registers.cross_error/QN`` to ``u_apb_registers.pixel_error/D``
     - 4
     - ``_58620_/Y`` 76
   * - resets
     - func
     - 10
     - 751.3
     - ``rst_pix_n`` to ``u_reset_fifo_read.release_stages[1]/RESETN``
     - 6
     - ``_35912_/Y`` 44
   * - scan enable, scan enable pins
     - shift
     - 8824
     - 4568.7
     - ``test_se`` to ``u_transpose_correct.slot_line[2][1][164]/SE``
     - 24
     - ``scan_enable_buffer_0_237/Y`` 84
   * - scan enable, other loads
     - shift
     - 2
     - 631.6
     - ``test_se`` to ``u_clock_controller_pix.scan_enable/D``
     - 3
     - ``port_buffer_38395/Y`` 35
   * - scan in
     - shift
     - 16
     - 5048.2
     - ``test_si[5]`` to ``u_defect_walker.table_rdata[30]/SI``
     - 25
     - ``hold11533/Y`` 59
   * - scan out
     - shift
     - 16
     - 1171.3
     - ``test_se`` to ``test_so[4]``
     - 9
     - ``rebuffer8752/Y`` 84
   * - test-mode resets into clk_pix
     - shift
     - 446
     - 3031.5
     - ``rst_pix_n`` to ``u_frame_banks.fill_tag[11]/D``
     - 13
     - ``_53356_/Y`` 124
   * - test-mode resets into clk_bond
     - shift
     - 64
     - 5919.9
     - ``rst_pix_n`` to ``u_bond_receiver.pending_dropped[1]/D``
     - 27
     - ``_55749_/Y`` 67
   * - test-mode resets into scan_clk
     - shift
     - 631
     - 1228.9
     - ``rst_apb_n`` to ``apb_prdata[18]``
     - 16
     - ``rebuffer3235/Y`` 79
   * - capture selects
     - shift
     - 2
     - 889.9
     - ``test_occ_pix`` to ``u_clock_controller_pix.u_sync_test.first_stage[1]/D``
     - 1
     - ``port_buffer_28394/Y`` 30
   * - scan enable, scan enable pins
     - capture
     - 8824
     - 2435.5
     - ``test_se`` to ``u_transpose_correct.slot_line[2][1][164]/SE``
     - 24
     - ``scan_enable_buffer_0_237/Y`` 84
   * - scan enable, other loads
     - capture
     - 2
     - 631.6
     - ``test_se`` to ``u_clock_controller_pix.scan_enable/D``
     - 3
     - ``port_buffer_38395/Y`` 35
   * - scan in
     - capture
     - 16
     - 5048.2
     - ``test_si[5]`` to ``u_defect_walker.table_rdata[30]/SI``
     - 25
     - ``hold11533/Y`` 59
   * - scan out
     - capture
     - 16
     - 1171.3
     - ``test_se`` to ``test_so[4]``
     - 9
     - ``rebuffer8752/Y`` 84
   * - test-mode resets into clk_pix
     - capture
     - 446
     - 3031.5
     - ``rst_pix_n`` to ``u_frame_banks.fill_tag[11]/D``
     - 13
     - ``_53356_/Y`` 124
   * - test-mode resets into clk_bond
     - capture
     - 64
     - 5919.9
     - ``rst_pix_n`` to ``u_bond_receiver.pending_dropped[1]/D``
     - 27
     - ``_55749_/Y`` 67
   * - test-mode resets into scan_clk
     - capture
     - 631
     - 1228.9
     - ``rst_apb_n`` to ``apb_prdata[18]``
     - 16
     - ``rebuffer3235/Y`` 79
   * - capture selects
     - capture
     - 2
     - 889.9
     - ``test_occ_pix`` to ``u_clock_controller_pix.u_sync_test.first_stage[1]/D``
     - 1
     - ``port_buffer_28394/Y`` 30

Hold at FF
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 40 6 18

   * - class
     - mode
     - endpoints
     - slack (ps)
     - worst path
     - depth
     - largest step (ps)
   * - clk_pix register to register
     - func
     - 16483
     - 11.2
     - ``u_frame_banks.row_closed[0]/QN`` to ``u_frame_banks.write_buffer/SI``
     - 0
     - ``u_frame_banks.write_buffer/SI`` 0
   * - bank read into transpose
     - func
     - 4824
     - 165.2
     - ``u_frame_banks.u_bank_1_0.u_macro/rd_out[93]`` to ``u_transpose_correct.slot_partner[1][0][86]/D``
     - 2
     - ``_43279_/Y`` 25
   * - walker compare and advance
     - func
     - 1412
     - 11.9
     - ``u_defect_walker.second_beat[165]/QN`` to ``u_defect_walker.second_beat[162]/SI``
     - 0
     - ``u_defect_walker.second_beat[162]/SI`` 0
   * - FIFO read
     - func
     - 248
     - 144.3
     - ``u_crossing_fifo.u_fifo_ram_0.u_macro/rdata_out[2]`` to ``u_crossing_fifo.read_data[2]/D``
     - 1
     - ``_55058_/Y`` 14
   * - FIFO read data into walker
     - func
     - 824
     - 11.9
     - ``u_crossing_fifo.read_data[102]/QN`` to ``u_defect_walker.beat[71]/SI``
     - 0
     - ``u_defect_walker.beat[71]/SI`` 0
   * - macro inputs
     - func
     - 2281
     - 7.1
     - ``u_frame_banks.write_word[157]/QN`` to ``u_frame_banks.u_bank_0_2.u_macro/wd_in[157]``
     - 1
     - ``rebuffer2291/Y`` 14
   * - macro outputs
     - func
     - 5290
     - 144.3
     - ``u_crossing_fifo.u_fifo_ram_0.u_macro/rdata_out[2]`` to ``u_crossing_fifo.read_data[2]/D``
     - 1
     - ``_55058_/Y`` 14
   * - clk_bond register to register
     - func
     - 801
     - 13.8
     - ``u_bond_receiver.pending_dropped[15]/QN`` to ``u_bond_receiver.entry_frame_start/SI``
     - 0
     - ``u_bond_receiver.entry_frame_start/SI`` 0
   * - bond inputs
     - func
     - 211
     - 37.1
     - ``bond_code[92]`` to ``u_bond_receiver.input_code[92]/D``
     - 2
     - ``input781/Y`` 21
   * - raster_ready
     - func
     - 197
     - 18.6
     - ``raster_ready`` to ``u_raster_output.raster_data[173]/D``
     - 6
     - ``_37140_/Y`` 17
   * - raster outputs
     - func
     - 196
     - 41.5
     - ``u_raster_output.raster_data[52]/QN`` to ``raster_data[52]``
     - 2
     - ``output987/Y`` 24
   * - APB inputs
     - func
     - 118
     - 7.3
     - ``apb_pwrite`` to ``u_apb_registers.cross_write/D``
     - 2
     - ``input597/Y`` 16
   * - APB outputs
     - func
     - 35
     - 92.5
     - ``apb_pwrite`` to ``apb_prdata[21]``
     - 6
     - ``_35368_/Y`` 22
   * - pclk register to register
     - func
     - 180
     - 16.0
     - ``u_apb_registers.cross_wdata[4]/QN`` to ``u_apb_registers.cross_wdata[3]/SI``
     - 0
     - ``u_apb_registers.cross_wdata[3]/SI`` 0
   * - crossing, write pointer
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - crossing, read pointer
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - crossing, FIFO write reset
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - crossing, register request
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - crossing, request fields
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - crossing, acknowledge and status
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - crossing, response fields
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - resets
     - func
     - 0
     - no path
     - 
     - 
     - 
   * - scan enable, scan enable pins
     - shift
     - 8824
     - 134.6
     - ``test_se`` to ``u_transpose_correct.slot_line[2][2][164]/SE``
     - 17
     - ``scan_enable_buffer_0_192/Y`` 45
   * - scan enable, other loads
     - shift
     - 2
     - 4942.6
     - ``test_se`` to ``u_clock_controller_bond.scan_enable/D``
     - 5
     - ``port_buffer_38395/Y`` 15
   * - scan in
     - shift
     - 16
     - 27.4
     - ``test_si[14]`` to ``u_crossing_fifo.write_gray[2]/SI``
     - 13
     - ``hold10226/Y`` 20
   * - scan out
     - shift
     - 16
     - 127.2
     - ``test_se`` to ``test_so[5]``
     - 7
     - ``port_buffer_318423/Y`` 31
   * - test-mode resets into clk_pix
     - shift
     - 0
     - no path
     - 
     - 
     - 
   * - test-mode resets into clk_bond
     - shift
     - 0
     - no path
     - 
     - 
     - 
   * - test-mode resets into scan_clk
     - shift
     - 0
     - no path
     - 
     - 
     - 
   * - capture selects
     - shift
     - 0
     - no path
     - 
     - 
     - 
   * - scan enable, scan enable pins
     - capture
     - 8824
     - 134.6
     - ``test_se`` to ``u_transpose_correct.slot_line[2][2][164]/SE``
     - 17
     - ``scan_enable_buffer_0_192/Y`` 45
   * - scan enable, other loads
     - capture
     - 2
     - 4942.6
     - ``test_se`` to ``u_clock_controller_bond.scan_enable/D``
     - 5
     - ``port_buffer_38395/Y`` 15
   * - scan in
     - capture
     - 16
     - 27.4
     - ``test_si[14]`` to ``u_crossing_fifo.write_gray[2]/SI``
     - 13
     - ``hold10226/Y`` 20
   * - scan out
     - capture
     - 16
     - 127.2
     - ``test_se`` to ``test_so[5]``
     - 7
     - ``port_buffer_318423/Y`` 31
   * - test-mode resets into clk_pix
     - capture
     - 0
     - no path
     - 
     - 
     - 
   * - test-mode resets into clk_bond
     - capture
     - 0
     - no path
     - 
     - 
     - 
   * - test-mode resets into scan_clk
     - capture
     - 0
     - no path
     - 
     - 
     - 
   * - capture selects
     - capture
     - 0
     - no path
     - 
     - 
     - 

The scan enable tree reaches its 8,824 pins between 336.6 ps (the earliest
arrival at FF, which hold needs over the scan_clk insertion) and 1,310.9 ps
(the latest at SS) after the port, with a slew of at most 185.7 ps.

What limits each class, and what comes next where under 5% of the period is
left:

* clk_pix register to register, +40.4 ps (4.3% of the period). The worst path
  runs from a picked partner code through the median into the pixel output
  register of the transpose stage, 14 cells deep, all logic. The next step would be to retime
  the median's last comparison into the cycle before, which changes the RTL and
  was not done under the freeze.
* Macro outputs, +58.7 ps. A table's read data (clock to output 218 ps in the
  typical view, 240 ps with its 10% derate) runs through the SEC-DED check into
  the walker's queue, 12 cells. It is an estimate on typical-only SRAM views.
* The three known risks hold more: the bank read into the transpose registers
  +289.2 ps (6 cells, mostly the bank's own clock to output), the walker's
  compare and advance +134.1 ps (17 cells) and the FIFO's read data into the
  walker +135.2 ps.
* raster_ready, +94.7 ps (10% of the period), 8 cells into the spare entry of
  the skid buffer; the ISP's 470 ps budget sets it.
* Hold at FF is 7 to 16 ps across the classes, the flow's 10 ps margin, with
  the macro inputs lowest (+7.1 ps, the bank write data, as above).
* The new bounds all hold with room: every scan enable pin +2,435.5 ps against
  7.82 ns, the resets into clk_pix +3,031.5 ps against 3.82 ns, the capture
  selects +889.9 ps against one clk_pix period, scan-in hold +27.4 ps at FF.

Not checked in this run: sign-off's DRC deck ran on 141 of the die's 704
windows, and 51,996 markers in 15 rules that stock blocks break too were not
judged. Two compare points of sign-off's RTL check
(``u_defect_walker.event_parity[2:1]``) rest on 20,000 random cycles; the
project's equivalence check proves them. Macro paths, power and IR drop rest on
the kit's typical-only SRAM views and are estimates.
