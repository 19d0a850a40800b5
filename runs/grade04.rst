grade04: release 1.2, with releases 1.0 and 1.1 rebuilt
=======================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 7d90f13, 8
threads, with an empty build folder, in a folder whose neighbour holds the
specification's locked limits, so that the lock check of every configuration
compared them. The one run rebuilt release 1.0 and signed it off, made the ECO
of release 1.1 on that database and signed it off, then built the 1,200 MHz
grade from synthesis to GDS and signed it off. It took 96 minutes in all.
``signoff run signoff/readout_slice_1200.toml --release`` followed on the same
build, after runs/signoff.csv was renewed and committed (df21f16).

``make signoff``, as printed::

  SIGNOFF PASS readout_slice: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS readout_slice_eco: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS readout_slice_1200: 31 passed; not applicable: antenna, levels, record

and for the grade, in part::

  PASS  lock         3 of 3 items passed, 7 s
  PASS  rebuilt      15 of 15 items passed, 26 s
  PASS  frozen       4 of 4 items passed, 175 s
  PASS  slack        63 of 63 items passed, 376 s
  PASS  bench        18 of 18 items passed, 684 s
  PASS  clocks       33 of 33 items passed, 1114 s
  PASS  ir           2 of 2 items passed, 1142 s
  PASS  gatesim      24 of 24 items passed, 1474 s
  PASS  drc          3 of 3 items passed, 1528 s
  PASS  mutants      2 of 2 items passed, 1678 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 25 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=109.82 period_ns=0.83333 setup_slack_ns=0.061025 hold_slack_ns=0.012193 ...

The make target ended with status 0, so every one of the project's own checks
passed on all three layouts. On the grade: the clock report and its
self-test, the SLVT check and its self-test, the floorplan and scan check
with the outline held, its self-test, the path classes, the controller
simulation with its broken controllers, the netlist controller simulation and
its self-test, the scan shift and reset simulations, all at 833.3 ps, the
picture, and the equivalence of the grade's netlist with the patched RTL
(EQUIVALENT, the certificate replayed by the checker).

Releases 1.0 and 1.1 rebuilt byte for byte: their netlists and parasitics have
route07's (475c4f81… and b705b802…) and eco04's (36cfc12f… and e377b9b9…)
SHA-256, and their record rows did not change.

``signoff run signoff/readout_slice_1200.toml --release -j 8 --out
build/signoff/1200_release`` on the same build, with signoff/pending empty and
the renewed runs/signoff.csv, as printed in part::

  PASS  lock         3 of 3 items passed, 4 s
  PASS  rebuilt      15 of 15 items passed, 12 s
  PASS  mutants      2 of 2 items passed, 1566 s
        note: survivor 105 (control): ...transpose_correct.sv:490: u_transpose_correct.output_advance_column[3] stuck at 1 ...
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 27 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_1200: 32 passed; not applicable: antenna, levels

The report marks it as a release, with no check left out and nothing open. It
took 26 minutes. At a release the mutants count the main bench alone, which
leaves the control mutant that the second seed of ``random_ready`` catches
(Verification, Release 1.2 grade): 19 of 20, against a bar of 14.

The grade
---------

The route stage's report and hold pass::

  [INFO FLW-0981] clk_pix after the trim: 8345 flops at 313.8 to 334.1 ps, 14 macros at 295.6 to 300.9 ps.
  [INFO FLW-0983] Hold before the pass: 5.4 ps over every mode and corner.
  [INFO FLW-0985] Hold pass: 358 buffers, 682 nets routed again.

Slack by mode and corner, sign-off's extraction, in ps, against release 1.1:

======== ====== ================== ==================
mode     corner setup 1.1 → 1.2    hold 1.1 → 1.2
======== ====== ================== ==================
func     SS     +63.2 → +61.0      +31.6 → +33.5
func     TT     +203.6 → +134.5    +20.5 → +20.0
func     FF     +254.0 → +171.1    +5.4 → +12.2
shift    SS     +63.2 → +61.0      +31.6 → +33.5
shift    TT     +203.6 → +134.5    +20.8 → +20.0
shift    FF     +253.7 → +171.1    +5.4 → +12.2
capture  SS     +63.2 → +61.0      +31.6 → +33.5
capture  TT     +203.6 → +134.5    +20.8 → +20.0
capture  FF     +253.7 → +171.1    +5.4 → +12.2
======== ====== ================== ==================

The worst setup path at SS runs from ``raster_ready`` into the skid buffer
(+61.0 ps, 7.3% of the period). The worst hold path at FF runs from
``u_pixel_registers.held_wdata[9]`` into the scan input of
``u_frame_banks.second[160]``, +12.2 ps, where release 1.1 had +5.4 ps on a
bank write-data bit.

Clock report of the grade (``make GRADE=1200 clock-report``), func and shift:

======== ========= =========== ================= ======= ======
mode     clock     kind        insertion, ps     mean    skew
======== ========= =========== ================= ======= ======
func     clk_pix   flops       313.8 to 334.1    322.4   20.3
func     clk_pix   macros      295.6 to 300.9    298.5   5.3
func     clk_pix   all                                   38.5
func     clk_bond  all         142.7 to 159.0    153.0   16.3
func     pclk      all         151.9 to 153.4    152.7   1.5
shift    scan_clk  pix         249.5 to 288.0    276.3   38.5
shift    scan_clk  bond        247.3 to 263.6    257.6   16.3
shift    scan_clk  pclk        157.8 to 159.3    158.5   1.5
shift    scan_clk  controllers 48.2 and 182.1            (two flops)
======== ========= =========== ================= ======= ======

Worst paths by class of the grade are in the README's table, on the flow's
parasitics. Against release 1.1 the classes at risk lost less than the
107.8 ps of the period: the median gained 20.5 ps, the walker and the FIFO
read data lost 66 and 53 ps, and the macro inputs gained 7 ps.

================================ ================= =================
figure                           release 1.1       release 1.2
================================ ================= =================
placed cells                     40,402            40,731
hold buffers                     2,196             2,884
SLVT cells                       1,175 (2.9%)      2,066 (5.1%)
cell area                        6,198 µm²         6,245 µm²
start, routed utilization        53.1%, 55.4%      53.2%, 55.5%
wire length                      517,196 µm        502,925 µm
IR drop, VDD and VSS             2.93%, 2.78%      1.81%, 1.79%
power at TT                      98.4 mW           109.8 mW
of it macros, leakage            78.3, 1.83 mW     87.5, 1.85 mW
clock slew, worst                37.9 ps           38.4 ps
================================ ================= =================

The utilization is the flow's design area over the core, taps included. The
growth is mostly hold buffers: 688 more, 358 of them from the hold pass and
the rest from repair. Synthesis at 833.3 ps gave 55 fewer
cells than release 1.1's patched synthesis, and took 891 more cells into SLVT
with repair. Dynamic power rises 12%, close to the clock rate's 12.9%,
because the bond side stays at 500 MHz; leakage rises 1%.

IR drop, with the block's share of 2.5% as a goal::

  PASS  ir           2 of 2 items passed
        pass drop/VDD: 1.8051 % (at most 3), 12.6 mV at u_crossing_fifo.u_fifo_ram_2.u_macro (69.998, 197.088)
        pass drop/VSS: 1.7931 % (at most 3), 12.6 mV at u_crossing_fifo.u_fifo_ram_1.u_macro (50.898, 197.088)
  goals ir_drop_pct | 1.8051 (at most 2.5)

The layout picture is runs/grade04.png (README, Release 1.2).

Reproduction
------------

The working tree's own build of the layout (run grade03) gave the grade's
netlist and parasitics with the same SHA-256, and the same clock report, path
classes and picture:

===================== ==================================================================
file                  SHA-256 of grade04 (build/1200/views/SHA256SUMS)
===================== ==================================================================
readout_slice.v       5762bef4687a81625fe364098a85c602cf950c85494227f1b74ee7b5a161b7e2
readout_slice.spef    69d9de7c9b2890997fe1f70625d9ece3e8449c791c60b716541b4ceef58819b3
readout_slice.gds     0ec460d5ecb6fd15337277ef24cf711d8c914db887afcd79f40da1e9c71c3b75
===================== ==================================================================

The M8 and M9 center lines of both supply nets were compared with release
1.0's DEF by a script of this run (not committed) and are equal.

Not checked
-----------

* The DRC deck ran on 141 of the die's 704 windows, and 77,060 markers in 15
  rules that stock blocks break too were not judged, against 52,412 in
  release 1.1. The denser M5 straps add to them; which rules grew was not
  read.
* The GDS's dates differ between builds, as in the releases before; its
  digest above is this build's.
* Sign-off's RTL check leaves 6 compare points to random cycles
  (``event_parity[3:1]``, ``event_corrected[3:1]``); the project's
  equivalence proof covers them.
* The top's part of the IR limit, and the grade inside a top, were not
  analysed.
