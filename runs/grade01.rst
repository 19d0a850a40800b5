grade01: first layout of the 1,200 MHz grade and the IR trial
=============================================================

The grade's first pass from release 1.1's patched RTL to GDS, with the grade's
constraints (clk_pix at 833.333 ps) and flow configuration as committed in
d865b53 and 7cc567c, less the hold pass: the release's flow with release 1.0's
die and core set explicitly and release 1.0's grid. Nothing else of the flow
was changed for the new period.

Synthesis at 833.3 ps gave 33,355 cells, 8,980 of them flops (release 1.1's
patched synthesis at 941.2 ps: 33,410). Placement: 37,575 cells, SLVT 5.8%,
55.0% utilization, setup +1.1 ps on ideal clocks. The routed layout has the
outline of release 1.0, 53.2% at the start and 55.0% placed.

Sign-off
--------

``signoff run signoff/readout_slice_1200.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,frozen``, as printed::

  PASS  frozen       4 of 4 items passed, 104 s
  PASS  electrical   19 of 19 items passed, 485 s
  PASS  slack        63 of 63 items passed, 487 s
  PASS  clocks       33 of 33 items passed, 2283 s
  PASS  exceptions   3 of 3 items passed, 2284 s
  PASS  constrained  26 of 26 items passed, 2285 s
  PASS  sdc          32 of 32 items passed, 2285 s
  figures: period_ns=0.83333 setup_slack_ns=0.039433 hold_slack_ns=0.004359 ...

The frozen check found release 1.0's ports, pins, pin order and outline. The
clocks check took 38 minutes because it shared the cores with three trial
flows.

======== ====== ======== ========
mode     corner setup    hold
======== ====== ======== ========
every    SS     +39.4 ps +24.3 ps
every    TT     +123.8   +14.9
every    FF     +162.0   +4.4
======== ====== ======== ========

The worst setup path is ``raster_ready`` into the skid buffer, and the worst
hold at FF is ``u_defect_walker.access_word[7]`` into a table's input, a macro
input clocked 25 ps after its macro. That is 1 ps below release 1.1's
+5.4 ps.

Worst paths by class on the flow's parasitics (``make GRADE=1200
path-classes``), func, in ps, against release 1.1 (eco04) at 941.2 ps:

============================== ====================== =====================
class                          setup, eco04 → grade01 hold, eco04 → grade01
============================== ====================== =====================
clk_pix register to register   +38.8 → +39.0          +9.1 → +10.4
walker compare and advance     +133.1 → +68.0         +11.7 → +13.4
FIFO read data into the walker +133.8 → +82.9         +11.8 → +11.6
macro inputs                   +111.2 → +103.1        +7.2 → +6.4
macro outputs                  +59.9 → +64.8          +144.3 → +157.1
raster_ready                   +102.9 → +41.7         +16.9 → +24.7
raster outputs                 +181.5 → +108.9        +43.8 → +24.9
============================== ====================== =====================

Synthesis and repair for 833.3 ps took back the 107.8 ps that the period lost
on the median and the macro outputs, so none of the classes at risk needed a
lever beyond the synthesis target: no placement constraint, no useful skew and
no RTL change.

Clocks: clk_pix flops 309.5 to 332.2 ps, macros 289.9 to 296.7 ps; clk_bond
143.0 to 162.3 ps. Under scan_clk the pclk domain's 107 flops lie at 156.7 to
158.4 ps. The two clock controllers' scan-enable flops, which scan_clk clocks
directly at 47.1 and 180.0 ps, made the 132.9 ps that the release's report
gives for that domain.

IR trial
--------

``make grade-ir-trial``: release 1.1's layout (eco04's, release 1.0's grid) at
the grade's power, with the grade's bench at 833.3 ps::

  PASS  power        6 of 6 items passed, 237 s
  FAIL  ir           0 of 2 items passed, 432 s
        fail drop/VDD: 3.1923 % (at most 3), 22.3 mV at u_crossing_fifo.u_fifo_ram_1.u_macro (50.898, 197.088)
        fail drop/VSS: 3.0241 % (at most 3), 21.2 mV at u_crossing_fifo.u_fifo_ram_1.u_macro (50.898, 197.088)
  figures: power_mw=109.59

The grade's first layout on the same grid read 3.20% and 3.03% at 110.3 mW.
The largest currents of the trial run in the M9 and M8 straps between the
northern bumps and the FIFO row (3.1 mA in one M9 strap) and in the M2 to M5
stacks under the row.

Decided
-------

* The grid is changed for the block's 2.5% share (run grade02).
* Hold at FF ended below release 1.1's, on a macro input. The hold pass after
  the clock trim was added to the grade's route stage.
* The clock report holds each domain's skew under scan_clk and lists the
  controllers' flops apart.

Not checked here: function, DRC, LVS, power at TT and the own simulations,
which the later runs cover.
