Integration notes
=================

The readout slice is a hard block of the stacked sensor's logic die. It takes
the hybrid-bond stream of one 4,096-column half of the 8,192 × 6,144 array on
its north edge and sends raster lines of 16 pixels per clk_pix cycle to the ISP
from its south edge. Two slices sit on the die, one per half. The block is
flat, routed to GDS and signed off in run route05 (commit 56f71d1, SIGNOFF PASS
in func, shift and capture at SS, TT and FF, under the specification's current
limits). Release 1.0, run route07 on commit 2f60499, rebuilt the same layout
byte for byte and passed sign-off and its release run, so route05's figures
hold for it.

Ports, registers and protocols are defined in the interface description. These
notes give what the top must deliver to the block and what it gets back. Every
figure names the run that made it.

Release 1.1
-----------

Release 1.1 adds one register, CORRECTED_COUNT at 0x130, and changes the ID to
0x5244_0101. It was made as an ECO on release 1.0's routed layout (run eco04),
and sign-off held the outline, every pin and its order, and the place of every
cell of release 1.0 unchanged. For the top:

* The abstract equals release 1.0's, so floorplans, pin access and the mirrored
  slice stay as they are. Release 1.1's views are in views/1.1, and the timing
  models, the SDC and the scan chains there replace release 1.0's.
* The ECO added 644 cells: 74 scan flops, 336 logic cells, 14 clock leaf
  buffers and 220 repair buffers. Placed cells go from 39,758 to 40,402.
* The clk_pix chains now hold 593 or 594 flops, so a full load takes 594 shift
  cycles. The clk_bond and pclk chains are unchanged.
* clk_pix insertion (eco04): flops 307.4 to 332.2 ps, mean 319.2 ps, macros 291.9
  to 296.1 ps. The block's mean arrival is now 0.8 ps ahead of the ISP's 320 ps.
  clk_bond and pclk are unchanged.
* Timing at the ports and the port budgets are unchanged: setup +63.2 ps at SS,
  hold +5.4 ps at FF on the same bank write-data path as release 1.0.
* The static drop is 2.93% on VDD and 2.78% on VSS, as in release 1.0, and the
  power 98.4 mW (workload at TT, 78.3 mW of it in the macros, estimates).

Firmware reads CORRECTED_COUNT once per frame and compares it with the count
that the loaded table and the parity errors predict. The register holds no
frame number. Firmware should therefore pair each read with a frame that it
knows from the ISP, wait two frame starts after a change of the table, the
walker enable or the correction enable, and compare exactly only frames
without parity errors or stale words. PARITY_COUNT and STALE_COUNT are
cumulative and are counted at other points of the pipeline, so they cannot
bracket a frame on their own.

Release 1.2, the 1,200 MHz grade
--------------------------------

Release 1.2 is a second grade of release 1.1 for a product whose ISP runs at
1,200 MHz. Its function, registers and ID (0x5244_0101) are release 1.1's. It
is a new layout that closes with clk_pix at 1,200 MHz (833.3 ps), made with its
own constraints and flow configuration (specification, Release 1.2, the
1,200 MHz grade). Its figures are those of run grade04. For the top:

* clk_pix runs at 1,200 MHz from the logic-die PLL through the top, and the
  top's clock tree must bring it to the block's clk_pix pin balanced with the
  ISP's root, as in release 1.1. The block's insertion window (280 to 350 ps,
  ISP at 320 ps) and the uncertainty of 28 ps setup and 10 ps hold are
  unchanged, so the PLL's jitter at 1,200 MHz must fit in the same 28 ps.
* clk_bond, pclk and scan_clk and every port budget are unchanged, in
  picoseconds. The ISP therefore keeps 420 ps of its 833.3 ps period for the
  raster outputs, and ``raster_ready`` must still settle 470 ps after its
  clock edge.
* The outline, pins, pin order and supply points are release 1.0's, and the
  grade's sign-off holds them against release 1.0's routed layout. The grade is
  a drop-in for the same place in the top, with the same LEF outline and the
  same bump map, plain or mirrored.
* A cluster row at 240 frames/s takes 3,255 clk_pix cycles at 1,200 MHz,
  against 2,882. The block still sends a row in 1,024 cycles with
  ``raster_ready`` high, so the ISP must hold ready high for at least 1,024 of
  every 3,255 cycles on average (31.5%, against 35.5%). The bond side is
  unchanged at 75.5% of the row period (Frame rate).
* In test modes both fast clocks must still run freely at their functional
  rates, clk_pix at 1,200 MHz. The settling times of the test inputs that
  follow the clk_pix period are given for the grade in the interface, Test
  protocol.
* The grade has its own views in views/1.2. Its timing models, SDC, scan
  chains and clock report replace release 1.1's, and its chain lengths come
  with them. The cell is still called ``readout_slice`` in both grades, with
  the same pins and ID, so nothing in the views tells them apart: a
  1,200 MHz top must take its views from views/1.2 and time the block with
  them at 833.3 ps.
* The abstract's outline and pins are release 1.0's, and its supply straps
  differ: M8 and M9 straps are 2.0 µm wide on release 1.0's center lines,
  and the M5 straps lie at half the pitch.
* The macros' power for the IR limit rises with the clk_pix rate to 3.4, 1.7
  and 1.1 mW per 256x256, 2048x39 and 64x64 macro, 35.0 mW in all against
  31.0 mW. One slice draws 109.8 mW in the workload at TT (release 1.1:
  98.4 mW), 87.5 mW of it in the macros, 1.85 mW of leakage.
* The block takes 2.5% of the 3% IR limit per rail and leaves 0.5 points
  (3.5 mV) to the bumps, the package and the die's grid above it
  (specification, Release 1.2, Power grid). The grade's drop is 1.81% on VDD
  and 1.79% on VSS. The top's part rests on the chip's own analysis with
  both slices at the grade's current, which no run of ours has made.
* Hold at FF is +12.2 ps inside the block (release 1.1: +5.4 ps), so the 4
  to 6 ps that flat timing at a top usually costs leaves about 6 ps. Setup
  is +61.0 ps at SS, 7.3% of the period. The worst setup path starts at
  ``raster_ready``, so a late ready at the top takes from that margin.

The 1,062.5 MHz product takes release 1.1, and the 1,200 MHz product takes
release 1.2. Both return ID 0x5244_0101, so firmware cannot tell the grades
apart by the ID register and must know which product it runs on. The
registers behave the same in both.

Release 1.3, power recovery at 1,062.5 MHz
------------------------------------------

Release 1.3 is release 1.1's function, registers and ID (0x5244_0101) at
1,062.5 MHz, with clock gates ahead of every macro and of four register
groups, laid out anew (specification, Release 1.3). Its figures are those of
run lp07's layout, which the release run lp08 rebuilt. For the top:

* Power in the workload at TT, sign-off's figure on the kit's views: 59.0 mW
  a slice (release 1.1: 98.4 mW), 46.3 mW of it in the macros with their
  1.8 mW of leakage (78.3 mW). The fall is mostly the macros' clock-pin energy
  in cycles where the macro is idle, which the kit's SRAM views charge and a
  real SRAM spends far less on. The cells' own dynamic power falls from 20.0
  to 12.6 mW, which silicon keeps. A top that budgets heat from the real
  memories' data should take the cells' part from us and the macros' part
  from those memories.
* The outline, pins, pin order and supply straps are release 1.0's, held by
  the frozen check against release 1.0's routed layout and by a check of every
  M8 and M9 strap's net and center line, so release 1.3 takes release 1.0's
  (or release 1.1's) place in the top, plain or mirrored, with the same bump
  map.
* The block's IR drop is 2.08%, within its 2.5% share of the 3% limit, on
  release 1.0's grid. At the top the block draws less current than release
  1.1 (a 40% fall in sign-off's figure), so release 1.1's bump analysis is
  conservative for it.
* Clocks and port budgets in func are release 1.1's: clk_pix 280 to 350 ps of
  insertion (flops 305.9 to 330.4 ps, macros 287.4 to 297.0 ps), clk_bond at
  most 350 ps, 80 ps of skew per domain in every mode. The gates are inside
  the block; the top sees no new clock pin or generated clock.
* Test modes. The block's shift and capture constraints hold each clock
  controller's closed gate by case analysis, not by clock groups. In shift
  scan_clk alone clocks every domain, so the bond, ``raster_ready`` and raster
  output ports are timed against scan_clk there, with the same budgets, and
  the shift timing models relate them to scan_clk. In capture scan_clk
  reaches only the pclk domain, and the fast domains' scan enables, chain
  heads, chain tails and resets are bounded crossings into or out of clk_pix
  and clk_bond. A top that merges our SDC into its own test modes should hold
  the same pins (``u_clock_controller_*.u_join/A`` in shift, ``/B`` in
  capture) and keep no clock group between scan_clk and the fast clocks. The
  tester's protocol is unchanged (interface, Test protocol).
* Test: the gates' test enables hang on the scan enable tree, so shift clocks
  every flop as before and the chains, their lengths and test_so timing are in
  views/1.3. In capture a gate passes the capture pulses only if its
  functional enable is high, as in mission mode, so patterns from an ATPG
  tool must model the gates (the kit's integrated clock gate with its test
  enable).
* Views: views/1.3, with the same kinds of file as release 1.1's. The cell is
  still called ``readout_slice`` with the same pins and ID, so a top takes
  release 1.3's views from views/1.3 by choice.

Release 1.4, spare cells and metal-only fixes
---------------------------------------------

Release 1.4 is release 1.3's function, registers, clocks, gating and ID
(0x5244_0101) at 1,062.5 MHz, laid out anew with spare cells through the
logic and with an ID revision byte that metal alone can change, so that a
fault found on silicon can be fixed in the metal and via layers
(specification, Release 1.4). Its figures come from its own runs, from sp01
on. For the top:

* The outline, pins, pin order and supply points are release 1.0's, held by
  the frozen check and the strap check as for release 1.3. Release 1.4 takes
  the same place in the top, plain or mirrored, with the same bump map.
* Clocks and port budgets in func and capture are release 1.3's. In shift
  the bond, raster and APB ports are unclocked, each path from or to them
  bounded with its hold check cut, because every scan flop takes its scan
  input there. A top that merges our shift constraints should time those
  ports as bounded asynchronous paths, not against scan_clk, and release
  1.4's shift timing models treat them so.
* Hold at FF must stay at or above +5.4 ps inside the block, release 1.1's
  margin, in place of release 1.3's +12.7 ps, since padding that serves no
  check is dropped. Flat timing at a top usually costs 4 to 6 ps of hold
  (Timing margins), so the top must time the block flat at FF, as for
  release 1.1.
* Power on the workload must stay within 59.6 mW a slice, 1% above release
  1.3's, with about 0.15 mW of it in the clocks of the 140 spare flops.
* The ID's low byte is the revision code (interface, Revision code). It
  reads 0x01 in release 1.4 and changes with a metal-only fix, so firmware
  can tell a fixed die from the base layout. The ID does not tell releases
  1.1 to 1.4 apart.
* Views are in views/1.4. The cell is still ``readout_slice`` with the same
  pins.

Metal-only fixes
~~~~~~~~~~~~~~~~

A metal-only fix changes the wiring of release 1.4's routed layout and
nothing below it. Every cell keeps its type, place and orientation, fill
included, so the masks of the devices and of the cells' own shapes stay and
only the wiring masks change. A fix can:

* connect placed cells anew, the spare cells included, by moving a spare
  input from its tie to a signal and joining a spare output to a load,
* change a revision bit by moving its net from one tie cell of its pair to
  the other,
* add and cut signal wiring on M1 to M7 and the vias V1 to V6.

A fix cannot:

* add, remove, move or resize a cell, fill included,
* change a clock, other than by using a spare flop as it is placed, on the
  leaf that it hangs on,
* change the supply grid. The M1 and M2 rails, the M5 and M6 straps, M8, M9
  and the vias V7 and V8 stay, and a fix draws only the current that the
  existing straps carry to its cells,
* change a pin or the outline.

====================================== ======================================
layers                                 in a metal-only fix
====================================== ======================================
wells, devices, V0 and the cells'      unchanged
own shapes
signal wiring on M1 to M7, V1 to V6    may change
supply wiring on M1, M2, M5 and M6     unchanged
V7, M8, V8 and M9                      unchanged
pins (M4 on the west edge, M5 on the   unchanged
north and south edges)
====================================== ======================================

A few points decide what a fix can do:

* The spare flops are the kit's SDFHx1, whose only output is inverted (QN),
  so a fix that needs Q takes one of its cluster's three inverters. SE and SI
  stay on their ties, so a flop that a fix uses stays outside the scan
  chains and the logic around it is not covered by the base layout's
  patterns.
* A spare flop is on the domain of its region (clk_pix, clk_bond or pclk), so
  a fix takes a flop of the domain that it fixes, from the nearest cluster
  of that domain.
* Every register lies within 25 µm of the middle of a cluster, so the wire
  to a spare runs up to about 35 µm when routed along the tracks.
* Only the touched nets are routed again, with every other wire held as it
  is, since the router otherwise also moves neighbouring wires and clock
  trunks.
* Both slices are the same layout, so a fix reaches both on the die. The
  fixed layout comes with a new netlist, parasitics, GDS, timing models and
  clock report, and its abstract stays release 1.4's.

Before a real fix is needed, a trial on a copy of release 1.4's routed
database shows that the spares serve:

* Revision bit 1 moves from its TIELO to its TIEHI, so the copy's ID reads
  0x5244_0103.
* A spare gate and a spare flop of a cluster at the APB edge, whose flops
  are on pclk, take a signal of the pclk domain (for example IRQ_ENABLE
  bit 0) to bit 8 of IRQ_ENABLE at 0x004, which reads 0 in release 1.4
  (interface, Registers). The flop is used as placed, with no clock edit.
* Only the touched nets are routed again.
* Sign-off's frozen check with ``base_layers`` judges the copy against
  release 1.4 (the same cells in the same places, fill too), with timing in
  every mode and corner and the clock report's window and skew.

The copy is not a release. The trial is recorded with release 1.4's runs.

Views
-----

``make views`` builds the hand-off views from the routed database. The small
views of route05 are also kept in the repository, in views/, and sign-off holds
them equal to the rebuilt ones. The GDS, the netlist and the SPEF are not
committed and come from ``make views`` only, with their SHA-256 sums.

================================================ ==================================================
view                                             file
================================================ ==================================================
layout                                           ``readout_slice.gds``
abstract                                         ``readout_slice.lef``
netlist with scan chains                         ``readout_slice.v``
parasitics                                       ``readout_slice.spef``
constraints of each mode, resolved on the layout ``readout_slice_func.sdc``, ``_shift.sdc``,
                                                 ``_capture.sdc``
timing models, each mode at SS, TT and FF         ``readout_slice_func_ss.lib`` and so on
scan chain order and polarity                    ``scan_chains.tsv``
clock insertion and skew per domain and mode     ``clock_insertion.rpt``
================================================ ==================================================

Outline and pins
----------------

The block is 318.3 × 213.5 µm (core 314.2 × 209.2 µm, route05), with its long
edges north and south. Signals use M1 to M7 and the supply mesh M8 and M9. The
abstract blocks every occupied layer over the whole outline except one track
pitch around each pin, so the top routes nothing across the block. The block's
VDD and VSS pins are its M9 straps, and its clock pins are marked as clocks.

Pin positions of route05, in microns along the edge from the block's
south-west corner:

===== ===== =============== ================================================================
edge  layer span            ports, in order along the edge
===== ===== =============== ================================================================
north M5    98.3 to 316.3   from the west: clk_bond, bond_valid, bond_code[0] to [191],
                            bond_parity[0] to [15], bond_row_start, bond_frame_start
south M5    98.3 to 316.3   from the west: raster_valid, raster_data[0] to [191],
                            raster_frame_start, raster_line_start, raster_line_end,
                            raster_ready
west  M4    72.8 to 208.5   APB, with pclk at the north end and apb_irq at the south end
west  M4    64.6 to 71.2    from the south: rst_apb_n, rst_bond_n, rst_pix_n, scan_clk,
                            clk_pix
west  M4    5.0 to 62.9     test ports, with test_mode at the north end and test_so[15] at
                            the south end
===== ===== =============== ================================================================

Two slices
----------

Both slices are the same layout. The second is placed mirrored about its
vertical axis (MY, FN in DEF) on the west of the pair. Its west-edge ports then
come to its east edge, facing those of the plain slice across one channel, where
clk_pix, the APB and the test ports can reach both slices at equal length. Both bond
buses stay on the north edge and both raster buses on the south edge.

The mirror changes the following:

* Pins. The west-edge ports move to the east edge at the same heights, on M4.
  The north and south rows keep their edge and layer but run east to west, from
  220.0 µm (clk_bond, raster_valid) to 2.0 µm (bond_frame_start, raster_ready)
  from the mirrored block's west edge. The top's route from the bond field
  must follow that order.
* Bumps. The bump points mirror with the block (see Power). On a bump lattice
  that both slices share, the mirrored slice's origin must lie 39.82 µm east of
  the plain slice's origin, modulo 50 µm, or the block's IR figure does not
  hold for it.
* Macros. Every macro flips with the block, so R0 and MY swap and so do R180
  and MX (N and FN, S and FS in DEF). The FIFO macros, for example, become MY.
  All three SRAM abstracts declare ``SYMMETRY X Y R90``, so every resulting
  orientation is allowed, and each macro's pins still face its own channel.
* Timing. The netlist, parasitics and timing models serve both slices as they
  are.

The block's abstract declares ``SYMMETRY X Y``, so a placer that reads it
strictly allows the mirrored slice. The top must still check two things that
no run of ours has covered. The mirrored pins and M9 straps must land on the
top's routing tracks and manufacturing grid, and DRC has to be run on the
mirrored instance, because our DRC ran on the plain layout only.

Both slices return the same ID (0x5244_0101 in release 1.1, 0x5244_0100 in
release 1.0), so only the APB address tells them apart.

Clocks
------

============ ================ ====================================== ===================================
clock        rate             insertion in the block, route05        from the top
============ ================ ====================================== ===================================
``clk_pix``  1,062.5 MHz      mean 318.0 ps, flops 309.6 to          logic-die PLL, balanced with the
                              331.8 ps, macros 291.5 to 295.8 ps,    ISP's 320 ps
                              skew 40.3 ps
``clk_bond`` 500 MHz          138.6 to 155.9 ps, skew 17.3 ps        pixel die, with the bond bus
``pclk``     100 MHz          141.3 to 142.7 ps                      asynchronous
``scan_clk`` 100 MHz          47.2 to 297.1 ps over the three        tester, parked low in func
                              domains
============ ================ ====================================== ===================================

The ISP is built to 320 ps of clk_pix insertion and the block's tree to a mean
of 318.0 ps (route05). The raster budgets count from that mean arrival. When the
top feeds the block's clk_pix port and the ISP's root with equal latency from
the PLL, the block's mean arrival is 2.0 ps ahead of the ISP's. That offset,
and any further difference between the two branches, counts against the raster
budgets and must be timed at the top.

clk_bond comes from the pixel die with the bond bus, and the pixel die launches
the bus on the clock edge at our port. The bond budgets therefore count from the
clk_bond edge at the port, and the block pads its bond inputs for hold against
its whole clk_bond tree. The top must route clk_bond and the 211 bond signals
from the bond field to the north pins with matched delay. Delay added to
clk_bond alone costs hold directly, and delay added to the bus alone costs
setup.

pclk and scan_clk are asynchronous to each other and to the fast clocks. In
test modes the pclk domain runs on scan_clk and pclk is unused.

The block was timed with setup and hold uncertainty of 28 and 10 ps on clk_pix,
60 and 10 ps on clk_bond and 300 and 10 ps on pclk and scan_clk. Jitter from the
top beyond these is not covered.

In test modes both fast clocks must run freely at their functional rates,
because each clock controller counts its capture pulses on its own fast clock.
If the pixel die does not supply clk_bond during test, the top must.

Port budgets
------------

Every input is timed with a BUFx4_ASAP7_75t_R driver and every output with a
10 fF load. The late budget of an input is when it has settled after the clock
edge. The early budget is the earliest time it may change. For an output, the
budget is the part of the period that the receiver keeps for itself.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 26 20

   * - edge
     - ports
     - clock
     - budget
     - counted from
   * - north
     - ``bond_valid``, ``bond_code``, ``bond_parity``, ``bond_row_start``,
       ``bond_frame_start``
     - clk_bond
     - input, early 0.1 ns, late 0.9 ns
     - the clk_bond edge at the port
   * - south
     - ``raster_valid``, ``raster_data``, ``raster_frame_start``,
       ``raster_line_start``, ``raster_line_end``
     - clk_pix
     - output, 0.42 ns kept by the ISP, hold 0
     - the mean clk_pix arrival in the block
   * - south
     - ``raster_ready``
     - clk_pix
     - input, early 0, late 0.47 ns
     - the mean clk_pix arrival in the block
   * - west
     - ``apb_*``
     - pclk (scan_clk in test modes)
     - 4.0 ns each way
     - the mean arrival of the clock
   * - west
     - ``test_si``, ``test_se``
     - scan_clk
     - input, early 0, late 4.0 ns
     - the scan_clk edge at the port
   * - west
     - ``test_so``
     - scan_clk
     - output, 4.0 ns kept by the tester, hold 0
     - the scan_clk edge at the port
   * - west
     - ``rst_pix_n``, ``rst_bond_n``, ``rst_apb_n``
     - none
     - asynchronous in func, settling times of the test protocol in test
       modes
     - 
   * - west
     - ``test_mode``, ``test_occ_pix``, ``test_occ_bond``
     - none
     - static in a pattern, and the selects change at least one scan_clk
       period before test_se falls
     - 

In functional use the top holds ``test_mode``, ``test_se``, ``scan_clk``,
``test_occ_pix``, ``test_occ_bond`` and ``test_si`` low, as the func constraints
assume.

Route05 was timed with the budgets of this table. Hold repair padded each
scan chain's head and the root of the scan enable tree against the whole
scan_clk insertion, so a tester may change ``test_si`` and ``test_se`` right at
its scan_clk edge.

Resets
------

``rst_pix_n``, ``rst_bond_n`` and ``rst_apb_n`` are asynchronous and active low.
Each asserts at once, releases after two edges of its own domain's clock and
acts on its own domain only (interface, Resets). In test modes the
synchronizers are bypassed and the ports drive the domain resets directly.

============== ==================================================================================
reset alone    what the top sees
============== ==================================================================================
``rst_pix_n``  ``raster_valid`` is held low and the FIFO is emptied. Pixel registers return to
               their reset values, STATUS.pixel_reset is set and TABLE_COUNT returns to 0.
               APB accesses to pixel registers end with ``apb_pslverr``. After the release
               the banks are cleared for 256 cycles and the slice waits for a frame start.
``rst_bond_n`` Beats are dropped during the reset and until the next frame start, and the FIFO
               is emptied. The pixel side keeps its state and sends its open row short.
``rst_apb_n``  IRQ_ENABLE returns to 0 and an access in flight is abandoned without
               ``apb_pready``. The pixel side and the defect table are untouched.
============== ==================================================================================

The defect table keeps its contents through every reset, but after a pixel
reset it must be loaded again and CONTROL set again. The top's APB bridge must
be reset with ``rst_apb_n``, because an access in flight then gets no response.

Test
----

The tester follows the test protocol (interface, Test protocol), which also
gives the settling time of every test input. ``test_mode`` is static during a
test and ``scan_clk`` idles low. The test inputs and the resets change within
4.0 ns after a rising edge of ``scan_clk``, and ``test_so`` is sampled at
least 4.0 ns before the next one. In capture, each fast domain selected by its
``test_occ_*`` gets exactly two pulses of its own clock from the block's clock
controller, within 16 ns after the closing edge of ``scan_clk``. The top
supplies no at-speed pulses of its own.

There are sixteen chains, ``test_si[k]`` to ``test_so[k]``, and all shift on
``scan_clk``.

======== ========== ======================
chains   domain     flops a chain, route05
======== ========== ======================
0 to 13  clk_pix    588 or 589
14       clk_bond   499
15       pclk       85
======== ========== ======================

A full load takes 589 shift cycles, 5.89 µs at 100 MHz. The kit's scan flop has
only an inverted output, so the polarity changes along every chain.
``scan_chains.tsv`` lists each chain's flops in shift order with their clock and
polarity (columns chain, position, clock, inverted, instance), and it is written
with the netlist. ``test_so`` is gated by ``test_se`` inside the block, so it is
low outside shift.

Power
-----

The block has rails on M1 and M2, straps on M5 and M6 and a mesh on M8 and M9
at a 10 µm pitch, where the VDD and VSS straps alternate 5 µm apart. The die's
supply bumps feed the M9 straps. Sign-off assumes one bump grid per rail on a
50 µm pitch, the two offset by half a pitch in x and y. Each bump is a 16 µm pad
fed on the M9 straps of its own rail that it covers. Centres in microns from the
block's south-west corner, for the plain slice:

===== ===== =================================================== ======================
rail  bumps columns                                             rows
===== ===== =================================================== ======================
VDD   28    4.1, 54.1, 104.1, 154.1, 204.1, 254.1, 304.1          33, 83, 133, 183
VSS   24    29.1, 79.1, 129.1, 179.1, 229.1, 279.1                58, 108, 158, 208
===== ===== =================================================== ======================

One VDD bump and two VSS bumps lie over the FIFO row on the north edge. In the
mirrored slice the columns become 318.3 µm less these, VDD at 14.2 to 314.2 µm
and VSS at 39.2 to 289.2 µm, and the rows stay.

The static drop of route05 is 2.93% (20.5 mV) on VDD and 2.78% on VSS, against
a limit of 3% of the supply per rail (21 mV at 0.7 V), and release 1.1 (eco04)
reads the same. The analysis feeds the grid from ideal sources at the bump
points above, so it covers the block's own grid only. The drop of the bumps,
the package and the die's grid adds to it at each slice. The block's share of
the 3% is therefore 2.93 points on VDD and 2.78 on VSS, which leaves the top
0.07% (0.5 mV) on VDD and 0.22% (1.5 mV) on VSS if the chip's limit is the same
3%. A chip whose grid and package drop more than that must either take a larger
limit for the whole die or feed the block from more bumps.

One slice draws 98.4 mW in the workload at TT, 78.3 mW of it in the macros
(route05). The drop and the power rest on the kit's typical-only SRAM views and
are estimates.

Timing margins
--------------

Sign-off times setup at SS with a 5% derate on cells and nets and 10% on the
typical-only macros, and hold at every corner.

==================== ========== ========== ========== =======
worst slack, ps      SS         TT         FF         run
==================== ========== ========== ========== =======
setup, every mode    +62.0      +197.4     +249.8     route05
hold, every mode     +31.7      +15.8      +5.4       route05
==================== ========== ========== ========== =======

The worst setup path at SS runs from a defect table's read data into the
walker's queue, inside the block. The worst path from a port is
``raster_ready`` into the raster output register, with +94.7 ps at SS on the
flow's parasitics (route05 record, worst paths by class), so a late
``raster_ready`` at the top takes from that margin. The worst hold path at FF is
a bank write-data bit inside the block. The trim of the macro clock branches
after routing slows the bank clocks after hold repair has run, which is where
this margin goes.

Flat timing at a top usually makes hold inside a block 4 to 6 ps worse. Against
route05's +5.4 ps at FF that leaves at most 1.4 ps, so the top must time the
block flat at FF. A hold miss inside the block can only be fixed in the block's
layout and comes back to us. None of our runs has timed the block inside a top.
The setup margin of 62.0 ps, 6.6% of the clk_pix period, is not at risk from
such a shift.

Frame rate
----------

Each slice carries one half of an 8,192 × 6,144 frame, 4,096 × 6,144 pixels in
1,536 cluster rows of four lines. At 240 frames/s a cluster row comes every
1 / (240 × 1,536) = 2.713 µs, which is 2,882 clk_pix cycles. The bond side and
the output overlap through the two row buffers, so each must fit in the row
period on its own.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - step
     - per row
     - of the row period
     - source
   * - bond side, 1,024 beats at one per clk_bond cycle
     - 2.048 µs
     - 75.5%
     - clk_bond at 500 MHz
   * - output with ``raster_ready`` high
     - 1,024 clk_pix cycles, 0.964 µs
     - 35.5%
     - bench_row_cycles = 1,024, bench run ``workload``, route05
   * - last bond beat to first raster beat
     - 21 clk_pix cycles, 19.8 ns
     - 0.7%
     - bench_row_latency_cycles = 21, bench runs ``workload`` and
       ``dense_defects``, route05
   * - output with ``raster_ready`` 35% high in random runs of 1 to 40 cycles
     - 3,196 clk_pix cycles (2,729 to 3,592 over seeds 1 to 5), 3.008 µs
     - 111%
     - bench run ``random_ready``, its last two-row frame, route05

The bond side sets the rate. It uses 75.5% of the row period, which leaves
0.665 µs a row (24.5%), so at 500 MHz the slice would take the bond traffic of
318 frames/s. The output with ready high uses 35.5% and leaves 1,858 cycles a
row. The latency is paid once per row and does not accumulate.

The ISP must therefore hold ``raster_ready`` high for at least 1,024 of every
2,882 clk_pix cycles on average (35.5%). The second row buffer and the FIFO's
64 entries absorb a short dip. A longer shortfall drops bond beats, which
DROP_COUNT counts and the output sends as stale words. The slowest pattern that
the bench drives, ready 35% high, is just under that share: a row then takes
3,196 cycles, 11% longer than the row period, so at 240 frames/s the slice
would lose rows. The specification sets no ready pattern, so the ISP's own
guarantee decides, and the top must hold ready high for the share above.

Timing models
-------------

``make views`` writes one model per mode and corner, func, shift and capture
each at SS, TT and FF, each from that mode's constraints in a session of its
own. At the top each mode's models cover these checks.

======== ============================================================================
models   checks at the top
======== ============================================================================
func     the functional ports (bond, raster and APB) and the assertion of the resets
shift    scan-in hold at ``test_si`` and ``test_se``, and ``test_so``
capture  the test-mode resets, the capture selects, and ``test_se`` to the scan enable
         pins before the first capture pulse
======== ============================================================================

The models leave out the ports' driving cells, which the top supplies, and the
exceptions that end inside the block (the crossing bounds, the scan enable
bound and the test-mode reset bounds), so their arcs through those paths are
the stricter single-cycle ones. The SRAM timing is typical only and derated by
10%, so the models' macro paths are estimates. ``raster_valid``'s
clock-to-output at the smallest load and slew is 528 ps at SS, 388 ps at TT and
310 ps at FF (route05). The bond inputs present 20 to 28 fF each, more than the
other inputs, and the top's drivers must be sized for it.

Not checked
-----------

* Sign-off's DRC deck ran on 141 of the die's 704 windows, and 51,996 markers
  in 15 rules that stock blocks break too were not judged (route05).
* No run of ours has placed the block mirrored, checked its bumps against a
  shared lattice or timed it flat inside a top.
* The output rate is measured with ready high and with the bench's slowest
  pattern only, not under the ISP's own ready pattern.
* Macro timing, power and IR drop rest on the kit's typical-only SRAM views.
