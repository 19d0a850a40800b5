eco03: second sign-off of the ECO
=================================

The same build with the escaped names and the new flops on leaf buffers of
their own, 12 of them, placed under the parents of the nearest leaves of their
unit. ``signoff run signoff/readout_slice_eco.toml --record``.

A first placement of these buffers followed the nearest flop of the same unit.
The running count sits in the south band, and the nearest flop of its unit,
the register block, is in the west band, so its buffers hung on a west parent
with 200 µm of wire: ``make LAYOUT=eco clock-report`` read clk_pix flops up to
357.2 ps, outside 345 ps. Each new flop now follows the nearest flop with the
same clock root, the pixel controller's gated output, which gave 307.2 to
332.3 ps, against route07's 309.6 to 331.8 ps. The run below is on that
layout.

::

  PASS  rebuilt      15 of 15 items passed
  FAIL  frozen       4 of 5 items passed
        fail placement: 1 changes: _51266_ (was 137.16 73.98 R0, is 137.214 73.98 R0)
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        63 of 63 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       33 of 33 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  FAIL  goals        5 of 6 items passed
        fail cells_moved: 1 (at most 0)
  SIGNOFF FAIL readout_slice_eco (not signed off): 29 passed; failed: frozen, goals

One inverter of release 1.0 moved by one site: repair makes room beside a
buffer it inserts, although the start cells are set not to be touched. The
repair step now puts every start cell back at its place and legalizes the new
cells around them, and stops if one still moved. The next build of the same
step put back one cell, later two.

A second fault surfaced after the run. Repair in the ECO's own session had no
don't-use list, and used 53 hold cells (HB1xp67) and 24 cells of 0.33 drive
that release 1.0's flow bans. The hold cells also broke the floorplan check's
chain trace, which passes only buffers and inverters. The step now reads the
flow's list, and the floorplan check passes on the ECO's layout.

============================= ============= ============
figure                        route07 (1.0) eco03
============================= ============= ============
setup, SS                     +62.0 ps      +63.4 ps
hold, SS / FF                 +31.7 / +5.4  +31.6 / +5.4
clock slew, worst             37.9 ps       37.9 ps
IR drop, VDD                  2.93%         2.93%
power, workload, TT           98.4 mW       98.4 mW
placed cells                  39,758        40,408
cells added / nets rerouted   -             650 / 825
============================= ============= ============
