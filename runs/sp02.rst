sp02: release 1.4 in a clean make signoff, and its release run
================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 05079da, 8
threads, with an empty build folder, started at 15:34. It rebuilt release 1.0
and built release 1.4 from synthesis to GDS, signed off release 1.4 and ran
all of release 1.4's own checks and the metal-only trial, and had begun
release 1.0's sign-off when it was stopped at 17:30, 1 hour 56 minutes in.
On this machine a whole sign-off takes about 55 minutes at 8 jobs, so the
rest of the target (releases 1.0 to 1.3, four more sign-offs and their
builds, about 4 hours 30 minutes) and then the release run would not have
ended within the session. It was stopped so that release 1.4's release run
could run alone on the same build. The clean ``make signoff`` of releases 1.0
to 1.4 is therefore not complete: releases 1.1, 1.2 and 1.3 were not rebuilt
in it, and release 1.0's sign-off did not end.

Release 1.4
-----------

Release 1.4's netlist, parasitics and DEF equal run sp01's (c55c245b…,
a3687a29… and 2b485c30…), so sp01's figures, views and picture stand for
this build. Its sign-off, in part::

  PASS  rebuilt      15 of 15 items passed, 18 s
  PASS  equiv        6 of 6 items passed, 259 s
  PASS  frozen       4 of 4 items passed, 279 s
  PASS  crossings    14 of 14 items passed, 431 s
  PASS  slack        63 of 63 items passed, 578 s
  PASS  coverage     4 of 4 items passed, 755 s
  PASS  power        6 of 6 items passed, 833 s
  PASS  bench        18 of 18 items passed, 842 s
  PASS  ir           2 of 2 items passed, 1350 s
  PASS  clocks       27 of 27 items passed, 1435 s
  PASS  constrained  26 of 26 items passed, 1436 s
  PASS  drc          3 of 3 items passed, 2873 s
  PASS  gatesim      24 of 24 items passed, 2960 s
  PASS  mutants      2 of 2 items passed, 3270 s
  PASS  faults       6 of 6 items passed, 43 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=6680 wire_length_um=5.0755e+05 power_mw=58.852
    period_ns=0.94118 setup_slack_ns=0.060068 hold_slack_ns=0.008675 ...
  SIGNOFF PASS readout_slice_spare: 30 passed; not applicable: lock, antenna, levels, record

The clone's neighbour held no copy of the specification's lock when this
sign-off ran, so its lock check was not applicable (N/A, nothing compared);
the release run below compared it and passed. The fault ``scan_enable_low``, mended in commit 05079da,
passed with the other five. The record rows that the run wrote equal sp01's.

Release 1.4's own checks, as ``make signoff`` runs them, all passed (none of
the target's failure lines was printed): the clock report and its self-test,
SLVT and utilization and its self-test, the floorplan and scan check and its
self-test, the path classes and their self-test, the controller simulation
(``CLOCK CONTROLLER TESTS PASS``), the netlist controller simulation with its
held-value cases and its self-test (``CONTROLLER NETLIST TESTS PASS``), the
scan shift with the functional inputs toggling (``SCAN SHIFT PASS: 16
chains``), the four-state reset simulation on the netlist and the RTL, the
picture, the strap check and its self-test, the register gate checkers
(``REGISTER GATES PASS``), the revision tie self-test, the spare cell check
(70 clusters, farthest register 21.9 µm) and its self-test, the spare checks'
self-test, the power split (``PASS: cells' dynamic power 12.525 mW is within
12.900 mW``), the hold pass's buffers (13 in 2 groups) and their self-test,
the clock pairs (``0 clock pairs without a bound`` in each mode), the
equivalence of the routed netlist with the patched RTL (``Verdict:
EQUIVALENT``) and the metal-only trial::

  [INFO ECO-0048] Spare cluster spare_03, flops on u_test_clock_select.u_select, 40.2 um from u_apb_registers.irq_enable[0] and the buffer of apb_prdata[8].
  [INFO ECO-0050] Revision bit 1: u_apb_registers.u_revision.bit1 now on u_apb_registers.u_revision.u_bit1_high, value 1.
  [INFO ECO-0052] 13 nets routed again, wire length 81.4 um before and 186.6 um after.
  PASS  frozen       5 of 5 items passed, 225 s
  PASS  electrical   19 of 19 items passed, 440 s
  PASS  slack        63 of 63 items passed, 442 s
  PASS  routing      6 of 6 items passed, 466 s

The revision code's eight nets: the floorplan stage's hook on the
synthesized netlist, which stops unless every tie and bit net is there::

  [INFO FLW-0932] Revision ties and nets kept as placed in the RTL: u_apb_registers.u_revision.u_bit0_high u_apb_registers.u_revision.bit0, ...

and the routed netlist holds the 16 tie cells of ``u_revision`` and the
eight nets ``u_apb_registers.u_revision.bit0`` to ``bit7``, each a wire of
its own into the read multiplexer (counted with grep on the netlist).

Release run
-----------

On the same build, with the clone unchanged at commit 05079da (the record
rows that the run wrote equal the committed ones, so ``git status`` was
clean) and the specification's lock beside it, started right after the
target was stopped::

  signoff run signoff/readout_slice_spare.toml --release -j 14 --out build/signoff/sp02_release

It ran alone and took 32 minutes 38 seconds, and ended, in part::

  PASS  lock         3 of 3 items passed, 8 s
  PASS  rebuilt      15 of 15 items passed, 15 s
  PASS  bench        18 of 18 items passed, 189 s
  PASS  coverage     4 of 4 items passed, 192 s
  PASS  crossings    14 of 14 items passed, 257 s
  PASS  power        6 of 6 items passed, 603 s
  PASS  constrained  26 of 26 items passed, 830 s
  PASS  ir           2 of 2 items passed, 1095 s
  PASS  drc          3 of 3 items passed, 1385 s
  PASS  mutants      2 of 2 items passed, 1467 s
  PASS  gatesim      24 of 24 items passed, 1904 s
  PASS  faults       6 of 6 items passed, 44 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_spare: 32 passed; not applicable: antenna, levels

At the release the coverage and mutant bars bind on the design's own bench
alone: lines 100.0% and branches 99.7%, mutants 100.0% and control mutants
100.0%. The record check compared the 17 figures with runs/signoff.csv.
signoff/pending was empty, and no row of it is a 'tool:' row.

The same whole sign-off took 54.5 minutes at 8 jobs inside ``make signoff``,
the first 45 of them beside a CI run at the lowest priority; ``make
signoff`` now runs its sign-offs at 14 jobs.

Release 1.0
-----------

Rebuilt byte for byte: netlist and parasitics 475c4f81… and b705b802…,
route07's. Its sign-off had passed lock, rebuilt, size, structure, design,
lvs, crossings, equiv, placement, electrical, parasitics, slack, corners,
coverage, rtl, power, grid, routing, gatesim, bench, macros and ir when the
target was stopped; mutants, drc and the rest did not end.

Releases 1.3, 1.1 and 1.2, after the stop
-----------------------------------------

With the session's time left after the release run, release 1.3's part of
the target ran on the same build as ``make signoff`` runs it, by a script
outside the repository with the target's commands, its sign-off at 14 jobs
into build/signoff/sp02_lp. It is not part of one clean ``make signoff``.
``make GRADE=lp final`` rebuilt release 1.3 byte for byte (netlist,
parasitics and DEF e41f20c2…, 2ff72b93… and b297ee4e…, lp08's), and in
59 minutes::

  PASS  lock         3 of 3 items passed, 3 s
  PASS  rebuilt      15 of 15 items passed, 29 s
  PASS  frozen       4 of 4 items passed, 351 s
  PASS  constrained  26 of 26 items passed, 1208 s
  PASS  mutants      2 of 2 items passed, 1881 s
  PASS  gatesim      24 of 24 items passed, 2281 s
  PASS  faults       5 of 5 items passed, 40 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_lp: 32 passed; not applicable: antenna, levels

Release 1.3's own checks all passed: among them the scan shift (16 chains),
the register gate checkers, the power split (``PASS: cells' dynamic power
12.649 mW is within 18.040 mW``), the hold pass's buffers (1,591 in 17
groups), the clock pairs (0 without a bound in each mode) and the
equivalence (``Verdict: EQUIVALENT``).

Then release 1.1's part (the ECO on release 1.0's routed layout, ``make
eco``), the same way, sign-off into build/signoff/sp02_eco, in 36 minutes.
The ECO's netlist and parasitics have eco04's SHA-256 (36cfc12f… and
e377b9b9…)::

  PASS  lock         3 of 3 items passed, 10 s
  PASS  rebuilt      15 of 15 items passed, 33 s
  PASS  frozen       5 of 5 items passed, 308 s
  PASS  gatesim      24 of 24 items passed, 1412 s
  PASS  constrained  26 of 26 items passed, 1524 s
  PASS  mutants      2 of 2 items passed, 1745 s
  PASS  faults       3 of 3 items passed, 46 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_eco: 32 passed; not applicable: antenna, levels

Its own checks (layout, floorplan, path classes, picture, the netlist
controller, scan shift and reset simulations, and ``make eco-equivalence``,
``Verdict: EQUIVALENT``) all passed. The clone stayed unchanged (``git
status`` clean) through both.

Last, release 1.2's part: ``make GRADE=1200 final`` rebuilt the grade byte
for byte (netlist and parasitics 5762bef4… and 69d9de7c…, grade04's), and
its sign-off, into build/signoff/sp02_1200, ended::

  PASS  lock         3 of 3 items passed, 7 s
  PASS  rebuilt      15 of 15 items passed, 29 s
  PASS  frozen       4 of 4 items passed, 323 s
  PASS  gatesim      24 of 24 items passed, 1770 s
  PASS  mutants      2 of 2 items passed, 2257 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_1200: 32 passed; not applicable: antenna, levels

The grade's own checks after its sign-off were stopped unfinished, to land
within the session, and are not counted. Release 1.0's whole sign-off was
not run again in this session (its rebuild and its checks up to ir passed
in the target, above).

Hold cells against run lp07
---------------------------

``make GRADE=lp hold-cells POWER_RUN=build/signoff/lp_power`` on release
1.3's layout (lp07's, rebuilt byte for byte on this machine, with the power
table of ``signoff run signoff/readout_slice_lp.toml --only power`` on it,
58.999 mW as lp07's) and ``make GRADE=spare hold-cells
POWER_RUN=build/signoff/readout_slice_spare`` on run sp01's layout, which
this run rebuilt: every hold cell by the register pin, macro or port that it
serves, with its area, its power on the locked workload and the number added
by the route stage's pass (the rest come from the tree stage's repair).

============================ ============================ ============================
group                        lp07: cells, µm², µW, route  sp01: cells, µm², µW, route
============================ ============================ ============================
u_bond_receiver D            2,232, 197.7, 315.9, 9       788, 69.0, 108.0, 0
u_transpose_correct SI       3,362, 236.1, 29.7, 1,280    3,219, 262.9, 40.9, 0
u_crossing_fifo macro        427, 33.0, 103.0, 62         366, 29.7, 98.3, 0
u_defect_walker macro        119, 7.4, 0.1, 87            14, 1.0, 0.0, 11
u_frame_banks macro          44, 2.6, 10.9, 40            4, 0.3, 0.9, 2
output port                  249, 19.5, 0.1, 5            0
top level logic              596, 53.8, 11.8, 12          509, 47.2, 11.1, 0
u_apb_registers D            317, 28.6, 0.2, 1            324, 30.8, 0.2, 0
u_pixel_registers D          314, 27.1, 0.2, 0            340, 32.3, 0.2, 0
other scan inputs (SI)       245, 18.6, 4.1, 87           197, 17.5, 2.7, 0
other D inputs               55, 4.1, 1.7, 8              61, 5.2, 2.4, 0
all                          7,960, 628.7, 477.7, 1,591   5,822, 495.8, 264.7, 13
============================ ============================ ============================

Behind the ports: bond inputs 2,435 buffers (2,224 of them hold cells)
against 997 (788); APB inputs 147 (102) against 146 (101); raster_ready 1
against 1. The release 1.4 layout holds 2,138 fewer hold cells, 132.9 µm²
less and 0.21 mW less on the workload; the bond inputs account for 1,444 of
the cells and 0.21 mW, the route stage's pass for 1,578 cells.
Hold pass replay (M2)
---------------------

``make GRADE=lp hold-replay`` on release 1.3's layout (lp07's, rebuilt byte
for byte on this machine) runs its route stage again as a variant up to the
hold pass, whose extraction has the flow's SHA-256 (354e6a53…), then runs the
pass from that state in six cases, each in a run of its own. Each case counts
the endpoints under the 10 ps margin in every scene before the pass, and
after it on the parasitics that the pass estimates for the nets it changes.
``slow`` and ``fast`` are func's scenes. Before the pass, as released::

  Replay released, before the pass, slow: 0 endpoints under 10 ps (0 on memory macro pins), worst 28.7 ps.
  Replay released, before the pass, fast: 35 endpoints under 10 ps (35 on memory macro pins), worst 5.1 ps.
  Replay released, before the pass, shift_slow: 0 endpoints under 10 ps (0 on memory macro pins), worst 28.7 ps.
  Replay released, before the pass, shift_fast: 35 endpoints under 10 ps (35 on memory macro pins), worst 5.1 ps.
  Replay released, before the pass, capture_slow: 0 endpoints under 10 ps (0 on memory macro pins), worst 28.7 ps.
  Replay released, before the pass, capture_fast: 35 endpoints under 10 ps (35 on memory macro pins), worst 5.1 ps.

So the pass saw 35 endpoints under its margin, all memory macro inputs, in
the fast scene of each mode, and none in a slow scene (SS with OCV). The
buffers that each case added, with the fast scenes before and after::

  Replay released: the pass added 1592 buffers (-hold -hold_margin 10 -skip_pin_swap -skip_cell_moves).
  Replay released, after the pass fast: 0 endpoints under 10 ps (0 on memory macro pins), worst 13.0 ps.
  Replay no_derates, before the pass, fast: 0 endpoints under 10 ps (0 on memory macro pins), worst 11.8 ps.
  Replay no_derates: the pass added 38 buffers (-hold -hold_margin 10 -skip_pin_swap -skip_cell_moves).
  Replay clock_derates, before the pass, fast: 9 endpoints under 10 ps (9 on memory macro pins), worst 8.1 ps.
  Replay clock_derates: the pass added 848 buffers (-hold -hold_margin 10 -skip_pin_swap -skip_cell_moves).
  Replay data_derates, before the pass, fast: 0 endpoints under 10 ps (0 on memory macro pins), worst 10.3 ps.
  Replay data_derates: the pass added 75 buffers (-hold -hold_margin 10 -skip_pin_swap -skip_cell_moves).
  Replay missed_only: the pass added 38 buffers (-hold -hold_margin 10 -skip_pin_swap -skip_cell_moves -hold_missed_only).
  Replay missed_only, after the pass fast: 0 endpoints under 10 ps (0 on memory macro pins), worst 10.1 ps.
  Replay dont_use: the pass added 38 buffers (-hold -hold_margin 10 -skip_pin_swap -skip_cell_moves -hold_missed_only).
  Replay dont_use, after the pass fast: 0 endpoints under 10 ps (0 on memory macro pins), worst 10.1 ps.

The cause: the router's hold repair pads endpoints that already meet its
margin once the constraints' derates are on, most of all the clock derates
(848 buffers with those alone). Without the derates it adds 38 buffers and
sees no endpoint under the margin. The fix is release 1.4's: the pass pads
only the endpoints under the margin (``-hold_missed_only``, with the margin
kept at 10 ps and the derates kept), and it applies the flow's don't-use
list; on release 1.3's state this adds 38 buffers either way and leaves every
scene at +10.1 ps or more. The replay adds one buffer more than the released
pass (1,592 against 1,591, ``Inserted 1591 hold buffers`` in lp07's route
log); that one buffer's cause was not traced.

``make GRADE=lp hold-buffers`` on the same layout gives the groups of the
1,591 buffers, before and after the pass, in every mode at both corners; the
1,280 scan hops in u_transpose_correct were at +11.3 ps (fast) and +38.1 ps
(slow) before the pass, and the memory input groups at +5.1, +6.9 and
+8.4 ps (fast), with 36 endpoints under the margin by that report's count
against the replay's 35.

CI
--

``bash .ci/run`` on a clean clone of commit 3dafffc with ``CI=true`` and an
empty HOME, alone on the machine: it passed (exit 0) in 31 minutes 38
seconds. That commit ran release 1.4's function checks with mutants at 9
jobs and releases 1.0 and 1.1's without mutants at 3 each. The function
checks took about 10 minutes (release 1.4's mutants 608 s), the flows
through placement, the proofs and the simulations about 9, and the three
early sign-offs side by side about 12 (release 1.4's 484 s, release 1.0's
699 s, the grade's 731 s; constrained 26 of 26 in each). The CI of commit
fded3d5, with the mutants of all three, took 32.5 minutes (1,948 s). Leaving
out two releases' mutants gained about one minute, so it was taken back: CI
runs every release's mutants again, as at fded3d5. CI stays about 50% over
the 20 minutes that the plan asks on this machine; the early sign-offs are
its longest part.
