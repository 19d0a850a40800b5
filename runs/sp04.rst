sp04: release 1.4 with two more walker faults mended
=====================================================

Run sp03's release 1.4 had two more faults of the defect walker, each with
an input that the interface allows (design review, Release 1.4 before its
release, rows F6 and F7):

- A seek took a probe that read a double-bit error for an entry not behind
  the beat and ended there. The walk skipped that entry, and eight linear
  skips later another seek began. A dead line with double-bit entries at
  the probes' places (entries 262, 396 and 466) held row 1's first beat for
  about 175 cycles, and 28 beats were dropped with ``raster_ready`` high.
- The walker's rewind mark was cleared only by a pop or with the walker
  stopped. A bond reset that emptied the FIFO under a beat for which the
  walker had rewound left the mark set, so the next frame start did not
  rewind the walker, and the frame was walked from the entries after those
  that it had skipped.

Both are mended in patches of release 1.4's copy. In
spare/walker_probe.patch such a probe decides nothing, and the entry after
it is probed at the same step. In spare/walker_rewound.patch the mark also
clears while no head beat is valid. Run sp04 is the new layout, built with
``make GRADE=spare final`` at 8 threads in the working tree from the RTL of
commit e0c2245 (release 1.0's layout in the same build folder, as in run
sp03). Synthesis gave 34,227 cells and 9,103 registers, the same register
count as run sp03. No script or patch of an ECO or metal change became
unneeded: the early-leaf step after the trim slowed four leaves, and the
metal-only trial runs on the new database.

Tests, before and after
-----------------------

============================================== ===================================== =========================
test                                           release 1.4 before the two mends      run sp04's RTL
============================================== ===================================== =========================
``seek_double_bit`` (extra bench), the dead    DROP_COUNT 28, SKIP_COUNT 509,        passes: DROP_COUNT 0,
line with entries 262, 396 and 466 damaged     uncorrectable_entry set, a hold of    SKIP_COUNT 512
                                               186 cycles
the same, pairs 262, 263 and 392, 393          SKIP_COUNT 510, a hold of 108 cycles  passes, SKIP_COUNT 512
                                               (run with this case alone)
double-bit entries just past backlogs of 9,    not reached: the run ends at its      passes
22, 75 and 134 entries                         first case's failure
double-bit entries ahead of the longest        not reached                           passes, a hold of 75
backlog                                                                              cycles
``bond_reset_rewind`` (extra bench)            frame Z's flagged pixels leave        passes
                                               uncorrected
============================================== ===================================== =========================

Each run was also seen to fail with only the other mend applied. On seeds 1
to 5 both runs pass on run sp04's RTL, and on seeds 1 to 3 both fail
without the mends. The longest hold in ``seek_double_bit`` is 75 cycles with
one probe that read a double-bit error (limit 81), and in
``short_row_backlog`` 72 cycles.

Mutant
------

The first sign-off of the layout left one survivor in the walker::

  survivor 25 (all): .../defect_walker.sv:448: 'expanding & probe_behind'
    stuck at 1, in the logic of u_defect_walker.expanding

It is a seek that never stops doubling. It still ends on the right entry,
only later (126 cycles for the longest backlog against 72), and no port
showed it. The walker hold check shows it, but it binds into the RTL's
walker, which the mutant runs do not build. The last case of
``seek_double_bit`` was added for it: eight double-bit entries among the
next row's own entries, at places that only such a seek probes and probes
again. With the mutant planted by hand the beat is held 168 cycles and the
stream differs from the model's, since the FIFO drops beats. The design was
not changed.

Layout
------

The clock tree came out in its window at the first try, with four leaves
slowed after the trim::

  [INFO FLW-0967] clk_pix: 4 early leaves slowed.
  [INFO FLW-0981] clk_pix after the trim: 8593 flops at 310.7 to 339.9 ps, 14 macros at 292.7 to 302.8 ps.
  [INFO FLW-0985] Hold pass: 3 buffers, 6 nets routed again.

=============================== ======================== =========================
figure                          run sp03                 run sp04
=============================== ======================== =========================
setup, SS (sign-off)            +61.4 ps                 +83.7 ps
hold, SS and FF (sign-off)      +25.6 ps, +8.0 ps        +29.8 ps, +7.4 ps
clk_pix flops                   315.5 to 340.5 ps        310.7 to 339.9 ps
flops' mean, skew               325.6 ps, 25.0 ps        323.8 ps, 29.2 ps
macros                          292.2 to 313.3 ps        292.7 to 302.8 ps
cells placed, SLVT              45,540, 3.5%             45,344, 4.3%
cells' dynamic power            12.992 mW                12.921 mW
sign-off power                  59.333 mW                59.274 mW
=============================== ======================== =========================

Sign-off
--------

``signoff run signoff/readout_slice_spare.toml -j 14 --record`` at commit
0fa1b1e's content, 38.7 minutes, in part::

  PASS  lock         3 of 3 items passed, 4 s
  PASS  rebuilt      15 of 15 items passed, 12 s
  PASS  frozen       4 of 4 items passed, 179 s
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  slack        69 of 69 items passed, 192 s
  PASS  crossings    14 of 14 items passed, 359 s
  PASS  bench        18 of 18 items passed, 591 s
  PASS  coverage     4 of 4 items passed, 610 s
  PASS  clocks       27 of 27 items passed, 717 s
  PASS  drc          3 of 3 items passed, 1184 s
  PASS  ir           2 of 2 items passed, 1196 s
  PASS  mutants      2 of 2 items passed, 1301 s
  PASS  gatesim      24 of 24 items passed, 2270 s
  PASS  faults       6 of 6 items passed, 38 s
  figures: ... synth_cells=34227 cell_area_um2=6734.9 wire_length_um=5.1508e+05
    power_mw=59.274 setup_slack_ns=0.083746 hold_slack_ns=0.007383
    timed_endpoints=80106 exceptions=58 ...
  SIGNOFF PASS readout_slice_spare: 31 passed; not applicable: antenna, levels, record

Mutants: 30 of 30 and 20 of 20 with the extra benches, 29 of 30 and 19 of
20 by the main bench alone. ``seek_double_bit`` catches the two others: the
seek that never stops doubling (below) and a step that changes on a probe
that read a double-bit error. Coverage: lines and branches 100%, 99.9% and
99.2% by the main bench alone.

The first sign-off of the layout, before the mutant's test, also gave
SIGNOFF PASS (31 passed, 36.5 minutes), with the survivor above.

Release 1.4's own checks, as ``make signoff`` runs them, on the same build:
every one passed, the metal-only trial too (11.9 minutes for all). The power
split now has the limit of 13.06 mW, which counts the mends' 123 registers
(specification, Release 1.4)::

  cells' dynamic power                            452621    12.921
  PASS: cells' dynamic power 12.921 mW is within 13.060 mW

The others gave: SLVT 4.3% of 45,344 cells, utilization 56.0%; spare cells
70 clusters, farthest register 23.4 µm (limit 25); the metal-only trial
routed 13 nets again (51.1 µm before, 160.4 µm after) on spare_02, 45.2 µm
from the IRQ enable, and passed its frozen, routing, slack and electrical
checks. Hold cells (``make GRADE=spare hold-cells``): 5,358 cells,
453.7 µm², 0.24 mW, 3 of them from the route stage's pass.

Release run
-----------

``signoff run signoff/readout_slice_spare.toml --release -j 14 --out
build/signoff/sp04_release`` on the same build, 33.9 minutes::

  PASS  lock         3 of 3 items passed, 7 s
  PASS  faults       6 of 6 items passed, 30 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_spare: 32 passed; not applicable: antenna, levels

signoff/pending is gone: the power split's row, the only one, was the
project's own, and the split now meets its limit. A run of the release
configuration begun after the first sign-off was stopped before it ended,
since the mutant's test was still to come.

Not run
-------

The clean ``make signoff`` of releases 1.0 to 1.4 was not run: releases 1.1
to 1.3 were not rebuilt on this machine in this run.

CI
--

``.ci/run`` on a clean clone of commit 4cdac18 with an empty HOME, alone on
this machine, passed (exit 0) in 21 minutes 21 seconds, with release 1.4's
bench and its extra benches, the two new runs among them, in its function
check.
