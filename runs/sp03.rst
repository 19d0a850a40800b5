sp03: release 1.4 with its four RTL faults and the resets' hold check mended
============================================================================

Release 1.4's RTL and constraints had five faults, each with an input that
the interface allows (design review, Release 1.4 before its release, rows F1
to F5): two frame starts lost to a full FIFO joined the next frame to the
old frame's open row; a short row's table backlog held the next row's first
beat for 256 cycles and dropped 61 beats with ``raster_ready`` high; the
clock controllers' fast gate had no power-up state; the FIFO's write reset
reached bond-domain registers and the FIFO macros' write enables with no
register between; and the test modes cut the resets' hold check. Each was
mended in a patch of release 1.4's copy (spare/clock_start.patch,
fifo_reset.patch, frame_start.patch, walker_seek.patch) or in its
constraints, with a test that failed before the mend and passes after it.
Run sp03 is the new layout of all of them, built with ``make GRADE=spare
final`` at 8 threads in the working tree at commit 462c572 (release 1.0
rebuilt first in the same build folder, byte for byte as route07), and
signed off there.

Tests, before and after
-----------------------

=============================================== =================================== ==========================
test                                            release 1.4 before the mends        run sp03's RTL
=============================================== =================================== ==========================
``frame_start_lost`` (extra bench)              A's row holds C's beats             passes
``short_row_backlog`` (extra bench)             61 beats dropped in row 1           passes, SKIP_COUNT 512,
                                                                                    DROP_COUNT 0
``make GRADE=spare power-up-sim``, 24 seeds     22 seeds fail                       24 pass
tests/fifo_reset_check.sv, ``fifo_reset`` and   ``full`` changes 0.1 to 1.9 ns      passes
``resets``                                      after a clk_bond edge
``make GRADE=spare reset-paths``                11 groups of registers and macro    passes
                                                pins
path classes, resets into scan_clk, hold        no hold path in shift or capture    checked and met
=============================================== =================================== ==========================

The walker's seek left one surviving mutant in the function check of the
working tree: a seek whose step never stops doubling still ends on the right
entry, only later, and no port shows it (its longest hold was 126 cycles
against 72). The short row run gained the longest backlog without a dropped
beat (2,046 entries), and tests/walker_hold_check.sv holds every beat's wait
for the walker to the specification's 78 cycles; with that mutant planted
by hand the run fails.

Clock tree
----------

The first layout of the mended RTL met sign-off (setup +64.3 ps, hold
+8.0 ps) but not the clock report, whose flops' window follows the
specification's insertion budget::

  FAIL: func: clk_pix flops insertion 293.6 ps, outside 305 345 ps
  FAIL: func: clk_pix macros insertion 283.9 ps, outside 285 315 ps

Twelve transpose leaves, about 300 flops, ended 18 to 22 ps ahead of the
flops' mean after routing (38.5 ps of spread), and the root trim put the
mean at 315.6 ps. At the tree stage the flow's estimate showed these leaves
within 16 ps, and other ones as the earliest, so a delay cell per early leaf
there found no leaf (with a threshold of 18 ps, on M5 and then on M5 and M6
clock wires) or the wrong ones (12 ps); a ``-max_skew`` of 30 in place of 40
changed nothing. The fix works on the extracted routes after the trim: each
leaf buffer more than 12 ps early is slowed a flavor at a time (36 leaves,
no wire moved), and release 1.4 aims the flops at 325 ps, the middle of
their window (specification, Release 1.4, Clock tree).

============================== ======================== =========================
clk_pix, func, sign-off SS      first layout             run sp03
============================== ======================== =========================
flops                           293.6 to 332.1 ps        315.5 to 340.5 ps
flops' mean                     315.6 ps                 325.6 ps
flops' skew                     38.5 ps                  25.0 ps
macros                          283.9 to 305.0 ps        292.2 to 313.3 ps
setup, hold (FF)                +64.3 ps, +8.0 ps        +61.4 ps, +8.0 ps
============================== ======================== =========================

Sign-off
--------

``signoff run signoff/readout_slice_spare.toml -j 14 --record``, 29.5
minutes, in part::

  PASS  lock         3 of 3 items passed, 7 s
  PASS  rebuilt      15 of 15 items passed, 10 s
  PASS  frozen       4 of 4 items passed, 122 s
  PASS  equiv        6 of 6 items passed, 140 s
  PASS  slack        69 of 69 items passed, 150 s
  PASS  crossings    14 of 14 items passed, 211 s
  PASS  coverage     4 of 4 items passed, 361 s
  PASS  clocks       27 of 27 items passed, 479 s
  PASS  constrained  26 of 26 items passed, 480 s
  PASS  ir           2 of 2 items passed, 758 s
  PASS  drc          3 of 3 items passed, 849 s
  PASS  mutants      2 of 2 items passed, 969 s
  PASS  gatesim      24 of 24 items passed, 1729 s
  PASS  faults       6 of 6 items passed, 31 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=34276 cell_area_um2=6768.8 wire_length_um=5.1625e+05
    power_mw=59.333 setup_slack_ns=0.061391 hold_slack_ns=0.008024
    timed_endpoints=80106 exceptions=58 ...
  SIGNOFF PASS readout_slice_spare: 31 passed; not applicable: antenna, levels, record

Mutants: 29 of 30 and 20 of 20 by the main bench alone; lines 100%,
branches 100% with the extra benches.

Release 1.4's own checks, as ``make signoff`` runs them, on the same build:
every one passed but three on the first pass and one in the end. The clock
report's self-test failed only in its pipe (``grep | head`` took SIGPIPE on
the longer list of failures of the placed layout, status 141), and the
netlist controller simulation and its self-test took the FIFO's new held
write reset for a clk_pix flop; both were mended (commit 6afc81b) and passed
when run again. The power split fails::

  cells' dynamic power                            448650    12.992
  FAIL: cells' dynamic power 12.992 mW is above 12.900 mW

The mends add 122 registers (9,103 against 8,980), most of them the seek
and its skip report, and their clock pins: flops 5.78 mW against 5.6, the
clock network 3.60 mW against 3.4. The sign-off total, 59.33 mW, meets its
59.6 mW goal. The miss stands in signoff/pending; it was not mended here.

The other own checks gave: SLVT 3.5% of 45,540 cells, utilization 56.0%;
spare cells 70 clusters, farthest register 23.1 µm (limit 25); the scan
shift, the reset simulations, the strap check, the power-up simulation, the
reset-path check and its self-test, the hold buffers and clock pairs, the
equivalence of the routed netlist with the patched RTL and the metal-only
trial passed. Hold cells (``make GRADE=spare hold-cells``): 5,587 cells,
454.8 µm², 0.30 mW, 15 of them from the route stage's pass; 37 pad the
bypassed resets now that their hold is checked.

Release run
-----------

``signoff run signoff/readout_slice_spare.toml --release -j 14 --out
build/signoff/sp03_release`` on the same build, about 37 minutes::

  PASS  lock         3 of 3 items passed, 6 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_spare: 32 passed; not applicable: antenna, levels

signoff/pending held only the project's own row for the power split, which
sign-off does not judge; it had no row of a sign-off check and no 'tool:'
row.

Not run
-------

The clean ``make signoff`` of releases 1.0 to 1.4 was not run: releases 1.1
to 1.3 were not rebuilt on this machine in this run.

CI
--

``.ci/run`` on a clean clone of commit 6d08a63 with an empty HOME, alone on
this machine, passed (exit 0) in 20 minutes 36 seconds, with release 1.4's
power-up simulation and reset-path check among its steps.
