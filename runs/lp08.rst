lp08: make signoff with release 1.3's test modes by case analysis, and its release run
======================================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 2a23895, 8
threads, with an empty build folder, in a folder whose neighbour holds the
specification's locked limits. The one run rebuilt release 1.0, made the ECO
of release 1.1, built the 1,200 MHz grade and then release 1.3 from synthesis
to GDS, and signed off each with the project's own checks. It took 2 hours 21
minutes, with a CI run of the same commit beside it, at the lowest priority,
for 22 minutes of that time.

``make signoff``, as printed::

  SIGNOFF PASS readout_slice: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS readout_slice_eco: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS readout_slice_1200: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS readout_slice_lp: 31 passed; not applicable: antenna, levels, record

No check of the project's failed on any of the four layouts, and the target
ended without an error. Releases 1.0, 1.1 and 1.2 rebuilt byte for byte: their
netlists and parasitics have route07's (475c4f81… and b705b802…), eco04's
(36cfc12f… and e377b9b9…) and grade04's (5762bef4… and 69d9de7c…) SHA-256,
and their record rows did not change. Release 1.3's netlist, parasitics and
DEF equal those of run lp07's build (e41f20c2…, 2ff72b93… and b297ee4e…), so
lp07's figures and views stand for this run.

Release 1.3, in part::

  PASS  rebuilt      15 of 15 items passed, 11 s
  PASS  frozen       4 of 4 items passed, 138 s
  PASS  equiv        6 of 6 items passed, 144 s
  PASS  slack        63 of 63 items passed, 380 s
  PASS  bench        18 of 18 items passed, 704 s
  PASS  constrained  26 of 26 items passed, 786 s
  PASS  clocks       27 of 27 items passed, 786 s
  PASS  sdc          32 of 32 items passed, 786 s
  PASS  power        6 of 6 items passed, 827 s
  PASS  ir           2 of 2 items passed, 1098 s
  PASS  drc          3 of 3 items passed, 1669 s
  PASS  mutants      2 of 2 items passed, 1935 s
  PASS  gatesim      24 of 24 items passed, 2518 s
  PASS  faults       5 of 5 items passed, 33 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=6694.6 wire_length_um=5.153e+05 power_mw=58.999
    period_ns=0.94118 setup_slack_ns=0.068129 hold_slack_ns=0.012741 ...

Release 1.3's own checks, all passing: the clock report and its self-test,
SLVT share and utilization and its self-test, the floorplan and scan check
and its self-test, the path classes and their self-test, the controller
simulation, the netlist controller simulation with the two held-value cases
and its self-test, the scan shift and four-state reset simulations on the
routed netlist, the layout picture, the strap check against release 1.0's DEF
and its self-test, the register gate checkers (``REGISTER GATES PASS``), the
power split (``PASS: cells' dynamic power 12.649 mW is within 18.040 mW``),
the hold pass's buffers (1,591 in 17 groups) and their self-test, the clock
pairs (``0 clock pairs without a bound`` in each mode) and the equivalence of
the routed netlist with the patched RTL (``Verdict: EQUIVALENT``). The two
held-value cases on this netlist::

  scan_gate_low ... PASS (u_clock_controller_pix 12 capture patterns, 0 failing, ...)
  fast_gate_low ... PASS (u_clock_controller_pix 93 shift cycles in 12 patterns, 0 failing;
    u_clock_controller_bond 93 shift cycles in 12 patterns, 0 failing)

The record rows that the run wrote differ from lp05's only in release 1.3's
cell area, exceptions, excepted endpoints, hold, power, setup and wire length,
the figures that run lp07 moved.

Release run
-----------

The clone was moved to commit af1f147, which holds the new record rows and
changes no input of the build, and on the same build::

  signoff run signoff/readout_slice_lp.toml --release -j 8 --out build/signoff/lp08_release

It took 40 minutes 13 seconds and ended, in part::

  PASS  rebuilt      15 of 15 items passed, 11 s
  PASS  constrained  26 of 26 items passed, 1310 s
  PASS  clocks       27 of 27 items passed, 1310 s
  PASS  mutants      2 of 2 items passed, 1973 s
  PASS  gatesim      24 of 24 items passed, 2370 s
  PASS  faults       5 of 5 items passed, 34 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_lp: 32 passed; not applicable: antenna, levels

At the release the coverage and mutant bars bind on the design's own bench
alone, without the extra benches: lines 100.0% and branches 99.7%, mutants
100.0% and control mutants 100.0%. The record check compared the 17 figures
with the rows that this run wrote. signoff/pending was empty.

CI
--

``bash .ci/run`` on a clean clone of commit 2a23895 with ``CI=true`` and an
empty HOME, beside this run: it passed (exit 0) in 21 minutes 46 seconds,
release 1.3's early sign-off among its checks with constrained 26 of 26.
