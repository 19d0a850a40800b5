sp01: release 1.4's working layout, its sign-off, own checks and metal-only trial
===================================================================================

Working build of commit e847c1d (8 threads): ``make GRADE=spare final`` from
synthesis to GDS in 4 minutes 4 seconds after the stages before the tree were
reused, ``make final`` of release 1.0 beside it (netlist and parasitics
475c4f81… and b705b802…, route07's), then ``signoff run
signoff/readout_slice_spare.toml -j 8 --record`` and release 1.4's own checks
as ``make signoff`` runs them. The views in views/1.4 come from this build.
``make GRADE=lp final`` on the same machine rebuilt release 1.3 byte for byte
(netlist, parasitics and DEF e41f20c2…, 2ff72b93… and b297ee4e…, lp08's) for
the comparisons below. The clean ``make signoff`` of releases 1.0 to 1.4 and
release 1.4's release run were not run.

Layout
------

Two earlier builds of the same session led to this one. The first missed a
slew limit at sign-off (a bank write data net, 320.1 against 320 ps); repair
now keeps slews 5% under the limits. The second left FIFO RAM 2's read clock
at 283.3 ps, under the macros' 285 ps floor, because the tap search ended
19.5 ps early; such a branch now takes one more delay cell::

  [INFO FLW-0963] u_crossing_fifo.u_fifo_ram_2.u_macro/rclk (clk_pix): 256.3 ps against 275.8 ps, one BUFx6f_ASAP7_75t_L brings it to 274.3 ps.
  [INFO FLW-0981] clk_pix after the trim: 8471 flops at 307.6 to 335.6 ps, 14 macros at 290.5 to 298.7 ps.
  [INFO FLW-0983] Hold before the pass: 5.8 ps over every mode and corner.
  [INFO FLW-0985] Hold pass: 13 buffers, 22 nets routed again.
  [INFO FLW-0988] Hold after the pass: 10.4 ps over every mode and corner.

Global routing ended with no overflow. 45,034 cells, 6,680.0 µm², SLVT 1.7%
(``make GRADE=spare check-layout``). Spare cells: 70 clusters, 1,190 cells,
149.0 µm² (2.23% of the cells' area), every one of 8,980 registers within
21.9 µm of a cluster, 9 clusters nearest to no register
(``make GRADE=spare spare-cells``).

Sign-off
--------

In part::

  PASS  frozen       4 of 4 items passed, 411 s
  FAIL  crossings    12 of 13 items passed, 603 s
        fail unlisted/shift: 1015 crossings with no [[crossing]] entry: apb_paddr[11] (asynchronous) to ...
  PASS  slack        63 of 63 items passed, 790 s
  PASS  power        6 of 6 items passed, 917 s
  PASS  constrained  26 of 26 items passed, 1911 s
  PASS  clocks       27 of 27 items passed, 1910 s
  PASS  drc          3 of 3 items passed, 3261 s
  PASS  gatesim      24 of 24 items passed, 3321 s
  PASS  mutants      2 of 2 items passed, 3624 s
  ERROR faults       5 of 6 items passed, 44 s
        error scan_enable_low: the command fails without the fault: make: *** No rule to make target 'build/spare/scan_enable_low.v', needed by 'scan-shift-sim'.
  figures: ... cell_area_um2=6680 wire_length_um=5.0755e+05 power_mw=58.852
    period_ns=0.94118 setup_slack_ns=0.060068 hold_slack_ns=0.008675 ...
  SIGNOFF FAIL readout_slice_spare (not signed off): 29 passed; failed: crossings, faults; not applicable: antenna, levels, record

Two misses, both of the project's configuration, not of the layout:

* crossings: in shift the bond, raster_ready and APB inputs are unclocked,
  so the check took them as asynchronous inputs into scan_clk registers. A
  shift-mode entry of scheme other now lists them with its reason (commit
  9303579). ``signoff run ... --only crossings --out
  build/signoff/spare_crossings`` on this build then passed, 14 of 14.
* faults: the fault ``scan_enable_low`` names a netlist under build/spare
  that its command does not make in the fault's copy of the project. Not
  mended; it stays open.

The record rows of readout_slice_spare in runs/signoff.csv are this run's.

Own checks, all passing on this build: the clock report and its self-test,
SLVT and utilization and its self-test, the floorplan and scan check and its
self-test, the path classes and their self-test, the controller simulation,
the netlist controller simulation with its held-value cases and its
self-test, the scan shift simulation with the functional inputs toggling
(``SCAN SHIFT PASS: 16 chains``), the four-state reset simulation, the
picture, the strap check and its self-test, the register gate checkers, the
revision tie self-test, the spare cell check and its self-test, the spare
checks' self-test, the power split (``PASS: cells' dynamic power 12.525 mW is
within 12.900 mW``), the hold pass buffers and their self-test, the clock
pairs (``0 clock pairs without a bound`` in each mode), the equivalence of the
routed netlist with the patched RTL (``Verdict: EQUIVALENT``) and the trial.

Hold buffers against run lp07
-----------------------------

``make GRADE=lp hold-cells`` and ``make GRADE=spare hold-cells``, by the
register pin, macro or port that each hold buffer serves:

======================= ======= =======
group                   lp07    sp01
======================= ======= =======
all hold cells          7,960   5,822
bond receiver D         2,232   788
transpose scan hops SI  3,362   3,219
output ports            249     0
walker table macros     119     14
bank macros             44      4
FIFO macros             427     366
buffers behind bond_*   2,435   997
buffers behind apb_p*   147     146
route stage's pass      1,591   13
======================= ======= =======

The area and power of the pass's 13 buffers are in ``make GRADE=spare
hold-buffers``; the per-endpoint-group replay of release 1.3's pass (M2) was
made before this machine and its log lines were not kept.

Clock pairs against lp07
------------------------

``make GRADE=lp clock-pairs`` and ``make GRADE=spare clock-pairs``: func and
capture unchanged pair for pair. In shift the scan_clk to scan_clk endpoints
fell from 29,334 to 28,892: the 442 endpoints from and to the bond, raster
and APB ports are now bounded by ``set_max_delay`` with their hold checks cut,
and sign-off's constrained check found nothing unconstrained.

Trial of a metal-only fix
-------------------------

``make GRADE=spare spare-trial`` on this build::

  [INFO ECO-0048] Spare cluster spare_03, flops on u_test_clock_select.u_select, 40.2 um from u_apb_registers.irq_enable[0] and the buffer of apb_prdata[8].
  [INFO ECO-0050] Revision bit 1: u_apb_registers.u_revision.bit1 now on u_apb_registers.u_revision.u_bit1_high, value 1.
  [INFO ECO-0052] 13 nets routed again, wire length 81.4 um before and 186.6 um after.
  PASS  frozen       5 of 5 items passed, 253 s
  PASS  routing      6 of 6 items passed, 798 s
  PASS  electrical   19 of 19 items passed, 880 s
  PASS  slack        63 of 63 items passed, 882 s

Frozen figures: cells added, removed, resized and moved 0, nets rerouted 12
(the 13th touched net, the freed tie net, has no wire). The touched nets use
M2 to M5. Setup +60.1 ps and hold +8.7 ps, as release 1.4's; the clock report
passed. The trial's function was not simulated.

CI
--

``.ci/run`` on a clean clone of commit 868094b with an empty HOME passed
(exit 0) in 40 minutes 32 seconds, beside this run's sign-off and the
release 1.3 rebuild; unloaded it was not timed.
