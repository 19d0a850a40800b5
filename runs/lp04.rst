lp04: release 1.3's layout, first sign-off
==========================================

``make GRADE=lp final`` on commit 4f6d01d's tree, then::

  signoff run signoff/readout_slice_lp.toml -j 8 --out build/signoff/lp04

The layout was built again from commit 06573b3 in an empty build folder.
The first build's reports were not kept; the second's clock report gives the
same flop and macro insertion as the first (305.9 to 330.8 ps and 287.3 to
297.2 ps in func), and views/1.3 holds the second build's views. The checks below that name no other
run were made on that second build.

Sign-off
--------

The whole run, as summed up at its end: 28 checks passed and four failed, all
four in signoff/pending then: constrained, gatesim, rebuilt and record.
Figures of that run: power 58.77 mW (goal at most 78.7), setup +76.6 ps at SS
in every mode, hold +12.9 ps at FF, IR drop 2.08% (goal at most 2.5), cell
area 6,502.6 µm², wire length 510,023 µm. The report itself was not kept; the
excerpts below are from the checks run again on the second build::

  signoff run signoff/readout_slice_lp.toml --only constrained,crossings -j 8 --out build/signoff/lp_con
  PASS  crossings    13 of 13 items passed, 190 s
  OPEN  constrained  24 of 26 items passed, 778 s
        fail crossings/shift: scan_clk to clk_pix: no bound on the paths to
          u_crossing_fifo.u_fifo_ram_0.u_read_clock_gate.u_cell/SE, ... and 20 more;
          scan_clk to clk_bond: no bound on the paths to
          u_crossing_fifo.u_fifo_ram_0.u_write_clock_gate.u_cell/SE, ... and 2 more
        fail crossings/capture: (the same)
        note: bound a crossing with set_max_delay -ignore_clock_latency; false
          paths and clock groups without -allow_paths override it

  signoff run signoff/readout_slice_lp.toml --only gatesim -j 8 --out build/signoff/lp_gs
  OPEN  gatesim      23 of 24 items passed, 1605 s
        fail final/test=corrected_count: fails from seed1, seed2, seed3, ones:
          no verdict after 20 minutes

  signoff run signoff/readout_slice_lp.toml --only power,ir -j 4 --out build/signoff/lp_pw
  PASS  power        6 of 6 items passed, 230 s
  figures: power_mw=58.77 ir_drop_pct=2.08

The clock gates' test enables
-----------------------------

The 26 test enables are driven by the scan enable tree from ``test_se``, like
the 8,898 scan flops' SE pins. Both kinds reach clk_pix or clk_bond clock
pins behind the controllers' OR join, where the exclusive clock groups of
scan_clk with clk_pix and clk_bond remove the paths, and with them any
``set_max_delay`` on them; OpenSTA keeps such paths only for
``-asynchronous -allow_paths`` groups, which time every path between the
clocks (tried on a three-flop netlist). Sign-off leaves the scan flops' SE
pins out of this item and counts the gates' test enables. Both kinds are
timed against scan_clk, which reaches the same pins: in capture the bound of
7,823.5 ps from the port applies to that path. ``make path-classes`` checks
each gate's test enable in both modes:

=================================== ======= ============== ==============
class                               mode    setup, SS      hold, FF
=================================== ======= ============== ==============
clock gate test enables (26)        shift   +4,820.6 ps    +33.6 ps
clock gate test enables (26)        capture +2,722.9 ps    +33.6 ps
  within 7,823.5 ps of the port     capture 26 of 26
scan enable pins (8,898)            capture +2,673.7 ps    +60.6 ps
clock gate enables (26)             every   +169.2 ps      +95.5 ps
=================================== ======= ============== ==============

With the gates' bound left out of a copy of the capture constraints, the
check fails on every gate (``make path-classes-self-test``: required 9,864.4
ps, over the bound). The constrained items stay open as tool rows.

The gate-level run without a verdict
------------------------------------

On the synthesized netlist the corrected_count run takes about 100 s of
simulator time; on the routed netlist the other runs take 10 to 14 times as
long as on the synthesized one (table_reload 1.3 s against 17.7 s,
dense_defects 2.8 s against 32.6 s), so corrected_count needs about 20
minutes, the time-out of a single run. Seed 1 from its command line
(the ``.cmd`` file beside its log), without the time-out, passed::

  BENCH PASS
  - Verilator: $finish at 2ms; walltime 1243.021 s; speed 1.812 us/s

That is 20 minutes 43 seconds, just over the limit, while the machine ran
a layout and a synthesis beside it. Release 1.3's configuration now doubles
every time-out (``patience = 2``).

Power by part
-------------

``make GRADE=lp power-parts POWER_RUN=build/signoff/lp_pw CELLS_DYNAMIC_MAX=18.04``::

  macros                                          46.311    13.341     0.000
  clock network                                      474     3.371
    gates (ICG)                                       30     0.122
    buffers and inverters on clock nets              444     3.249
  flops                                             8980     5.643
  logic                                                      3.405
  cells' dynamic power                                      12.419
  cells' leakage                                             0.038
  sign-off total, run readout_slice_lp            58.768
  project figure                                  58.768
  PASS: cells' dynamic power 12.419 mW is within 18.040 mW

Against release 1.1 (run lp01): macros 78.3 to 46.3 mW, the clock pins' part
45.4 to 13.3 mW, clock network 5.4 to 3.4 mW, flops 11.3 to 5.6 mW, logic 3.3
to 3.4 mW. The gates' enable duties in the workload: banks 14.2% and 10.9%,
tables 0.34%, FIFO read 61.0%, write 64.8%, transpose slots 2.5%, the walker's
access registers 0.19%, the pixel side's request fields 0.29%.

Clock report
------------

``make GRADE=lp clock-report`` (views/1.3/clock_insertion.rpt), capture, in
part::

  capture  clk_pix   flops    8345    305.9    318.2    330.7     24.9
  capture  clk_pix   macros     14    287.2    293.7    297.1      9.9
  capture  clk_bond  flops     526    151.0    153.9    165.4     14.3
  capture  clk_pix   gate       52    320.6    322.2    322.9      2.3 u_defect_walker.u_access_clock_gate.u_cell
  capture  clk_pix   gate       41    320.9    322.3    323.7      2.7 u_pixel_registers.u_request_clock_gate.u_cell
  capture  clk_pix   gate      836    309.5    317.7    326.3     16.8 u_transpose_correct.g_slot\[0\].u_line_clock_gate.u_cell
  capture  clk_pix   gate      772    315.9    320.1    327.6     11.7 u_transpose_correct.g_slot\[0\].u_partner_clock_gate.u_cell
  capture  clk_pix   gate      836    308.0    316.1    322.6     14.5 u_transpose_correct.g_slot\[2\].u_line_clock_gate.u_cell
  capture  clk_pix   gate        1    297.1    297.1    297.1      0.0 u_frame_banks.u_bank_0_2.u_clock_gate.u_cell
  capture  clk_bond  gate        1    176.4    176.4    176.4      0.0 u_crossing_fifo.u_fifo_ram_2.u_write_clock_gate.u_cell

Every gated flop lies in the window of 280 to 350 ps, and every macro pin
behind its gate at 287.2 to 297.1 ps.

Worst paths by class
--------------------

``make GRADE=lp path-classes`` on the flow's parasitics (sign-off extracts its
own and read setup +76.6 ps):

=============================== ============ ============
class (func)                    setup, SS    hold, FF
=============================== ============ ============
clk_pix register to register    +68.6 ps     +13.3 ps
bank read into transpose        +268.4 ps    +165.6 ps
walker compare and advance      +105.0 ps    +15.0 ps
macro inputs                    +148.8 ps    +18.6 ps
macro outputs                   +73.1 ps
raster_ready                    +88.6 ps     +28.3 ps
clock gate enables              +169.2 ps    +95.5 ps
=============================== ============ ============

Release 1.1 had +38.8 ps register to register at SS here and +63.2 ps by
sign-off, so release 1.3 loses no setup margin; the gain was not traced to a
cause. Hold at FF is +12.9 ps by sign-off (release 1.1: +5.4 ps) after the
hold pass, which added 1,484 buffers: hold before the pass was +5.2 ps at FF,
under the flow's margin of 10 ps.

Equivalence
-----------

The project's equivalence check (the target that the tool notes name, with
``GRADE=lp`` and ``EQ_NETLIST=build/lp/flow/final/readout_slice.v``):
EQUIVALENT, with the checker accepting the certificate, ``test_se`` held at 0
and the 14 macros compared at their pins.

Layout
------

.. image:: lp04.png

``make GRADE=lp picture``: the placed cells and macros, with the 26 RTL clock
gates marked in red: a gate at the clock pin corner of each bank, the FIFO's
and the tables' gates in the west band beside their macros, and the
transpose slots' six, the walker's and the pixel side's gates in the logic
channels.
