sp06: release 1.4 keeping the runs of double-bit entries that a seek reads past its close
=========================================================================================

Run sp05's release 1.4 still dropped beats with ``raster_ready`` high behind
a backlog whose bound lay within the FIFO's window (design review, Release
1.4 before its release, row F9). Behind a row of one beat, row 1's first
beat waits for a seek through 2,046 entries. Its last doubling probe, at
entry 2,056, read a run of double-bit entries to entry 2,122, and a lower
probe then closed the seek at entry 2,048. The queues restarted there and
nothing kept what the probe had read. Two beats later the walk met the run,
skipped eight of it, and a second seek read the rest again: holds of 105
and 43 cycles one cycle apart passed the window, and the FIFO dropped 9
beats in that case and 6 to 22 with runs of 64 to 96 entries after 1 to 3
readable beats.

The mend
--------

spare/walker_runs.patch keeps each run that a probe read above the place
where the seek closes, up to 12 at a time, nearest first (specification,
Defect walker):

* Each table's read-ahead steps over a kept run, and so does the head, so
  the entry after the run follows the entry in front of it without a wait.
  The entry in front of the run leaves the queue alone in its cycle, which
  keeps the two tables paired in order after a run of odd length.
* A later seek's probe at or past the nearest kept run is moved to its
  start and reads on after it, and a probe that reads up to the run goes on
  after it. The decision there takes the run off the list, so a seek never
  passes a kept run unread and what it keeps lies below the runs still
  listed.
* Past the first eight entries behind a beat the walk skips double-bit
  entries itself, and only an entry behind the beat without a double-bit
  error starts a seek.
* A rewind drops the runs. The list and the seek's registers take their
  clock through two gates of their own (below).

Two earlier versions of the mend were not kept. The first restarted the
queues past a kept run, which cost the beat that reached it 3 cycles that
the hold bound does not count. The second stepped over kept runs but
dropped them at the next seek. The extended walker hold check failed it in
a probe where a short row's later seek read both kept runs of an earlier
seek again (30 entries, no beat dropped).

Tests
-----

The new extra bench ``seek_run_ahead`` has 30 cases (Verification,
Release 1.4 tests), each with DROP_COUNT 0, the raster stream against the
model, exact SKIP_COUNT and uncorrectable_entry, and the walker hold check:

=============================================== ======================= =====================
case                                            RTL of run sp05         run sp06's RTL
=============================================== ======================= =====================
70 entries after 2 beats (the fault's case)     DROP_COUNT 9            passes, holds 105, 3
64, 78 and 96 entries after 1 to 3 beats        DROP_COUNT 6 to 22      passes
the same after 0 beats                          passes                  passes, up to 120
two runs kept by one seek, 1 to 3 entries apart fails the hold check    passes
later seeks meeting kept runs (7 cases)         not run                 passes
odd run, runs one entry apart (3 cases)         not run                 passes
=============================================== ======================= =====================

The seven later-seek cases fail the hold check alone on the version of the
mend that dropped kept runs at the next seek. The last three cases came
from the sign-off's mutants (below).

The hold check now counts the double-bit entries that the walk skips past
its first eight, and until a rewind fails a double-bit entry that a probe
examined and that the walk pops or a later seek examines again. Each new
rule failed on a broken copy of the RTL. The bench's own checks pass the
version that dropped kept runs at the next seek, since reading them again
drops no beat in those cases.

Layout
------

The first layout of the kept runs, at 8 threads in the working tree,
routed with setup +65.4 ps (the flow's figure), but its clock report
failed::

  FAIL: func: clk_pix flops insertion 347.4 ps, outside 305 345 ps
  FAIL: func: clk_pix mean insertion 332.1 ps, outside 310 330 ps

The tree builder had hung up to 64 flops on a leaf (235 leaves, 44.9 ps of
slew at a register, depth 11 to 15), and the tree came out 7.6 ps past its
target with no delay at the root; earlier layouts' leaves drove 25 to 40
flops. flow/spare/config.mk now gives the builder
``-sink_clustering_size 40``, and the tree was built 1.6 ps inside its
target.

That layout read 59.915 mW on the locked workload, past the 59.6 mW goal:
the 346 new registers were clocked every cycle (flops 6.357 mW against
run sp05's 5.93 mW). The list of kept runs now takes its clock through
``u_run_clock_gate``, enabled when the list moves (59.756 mW), and the
seek's registers through ``u_seek_clock_gate``, enabled while a seek runs.
The registers keep their own enables, since test_enable holds the gates
open in shift. The layout of that RTL is run sp06::

  [INFO FLW-0952] clk_pix: 1 delay cells at the root, flop insertion 338.8 ps against 340 ps, the target and the routing allowance.
  [INFO FLW-0961] clk_pix: 1 root cells in R, flop insertion 327.3 ps against 325 ps.
  [INFO FLW-0981] clk_pix after the trim: 9028 flops at 314.6 to 340.3 ps, 14 macros at 294.7 to 305.4 ps.
  [INFO FLW-0972] Setup pass: 0 cells to the low flavor, worst setup slack 29.2 ps over every mode and corner.
  [INFO FLW-0985] Hold pass: 8 buffers, 16 nets routed again.

=============================== ======================== =========================
figure                          run sp05                 run sp06
=============================== ======================== =========================
setup, SS (sign-off)            +41.0 ps                 +45.2 ps
hold, SS and FF (sign-off)      +29.7 ps, +9.1 ps        +28.0 ps, +9.6 ps
clk_pix flops                   313.7 to 339.7 ps        314.6 to 340.4 ps
flops' mean, skew               323.1 ps, 26.0 ps        327.3 ps, 25.8 ps
macros                          291.2 to 301.8 ps        294.7 to 305.4 ps
clk_bond flops, FIFO macros     158.1 to 171.2 ps,       172.2 to 176.3 ps,
                                153.3 to 176.7 ps        150.7 to 166.4 ps
registers, synthesized cells    9,192, 34,868            9,538, 36,798
cells placed, SLVT              47,115, 3.3%             50,950, 4.0%
cell area, routed utilization   6,895 µm², 56.5%         7,388 µm², 56.9%
hold cells, bond input buffers  6,192, 1,254             7,979, 1,388
cells' dynamic power            13.107 mW                12.997 mW
sign-off power                  59.464 mW                59.369 mW
=============================== ======================== =========================

The worst setup path is now the pixel registers' request synchronizer into
the held address (+45.2 ps); the seek's decision, the worst path of run
sp05, is no longer the worst. The cells placed rose by 3,835, of them
1,930 from synthesis and 1,787 hold cells, most of them on the transpose
registers' scan inputs (4,904 of 7,979); that shift was not traced further.
The clk_bond flops came out about 13 ps later than in run sp05 (mean 174.6
against 161.8 ps); that was not traced either.

Sign-off
--------

``signoff run signoff/readout_slice_spare.toml -j 14 --record`` at commit
1907369's content, 45.8 minutes, in part::

  PASS  rebuilt      15 of 15 items passed, 24 s
  PASS  frozen       4 of 4 items passed, 329 s
  PASS  slack        69 of 69 items passed, 358 s
  PASS  bench        18 of 18 items passed, 1330 s
  PASS  coverage     4 of 4 items passed, 1487 s
  PASS  power        6 of 6 items passed, 1487 s
  PASS  ir           2 of 2 items passed, 1751 s
  PASS  drc          3 of 3 items passed, 1957 s
  PASS  mutants      2 of 2 items passed, 2336 s
  PASS  gatesim      24 of 24 items passed, 2687 s
  figures: ... synth_cells=36798 cell_area_um2=7387.5 wire_length_um=5.2669e+05
    power_mw=59.369 setup_slack_ns=0.045182 hold_slack_ns=0.009584
    timed_endpoints=83596 exceptions=58 ...
  SIGNOFF PASS readout_slice_spare: 31 passed; not applicable: antenna, levels, record

Coverage: lines 99.7% and branches 99.3%, 97.5% and 94.9% by the main bench
alone. The lines not run are the list's update for a run kept and a run
taken off by one decision, which the seek's rules exclude; the branches not
run are that update and the load of a restart directly past a kept run in
either table. Mutants:
29 of 30 and 18 of 20 (28 and 17 by the main bench alone). Three survivors
lay in the kept-run logic::

  survivor 29 (all): ... u_defect_walker.first_index[1] stuck at 1 in 'first_index == last_before', in the logic of u_defect_walker.second_held
  survivor 90 (control): ... 'head_address[t] == near_start[t]' stuck at 0, in the logic of u_defect_walker.head_at_run
  survivor 97 (control): ... '~second_held' stuck at 1, in the logic of u_defect_walker.skip_second

Commit b8f5fa3 adds two cases to ``seek_run_ahead`` that fail on a copy of
the RTL with each of them: an odd kept run whose entry in front the walk
skips as the first of a pair (pixels that differ from the model under the
first and third), and two kept runs one entry apart followed by a later
seek (SKIP_COUNT 9,248 against 1,052 under the second).

Release 1.4's own checks, as ``make signoff`` runs them, on the same build:
every one passed, the power split at 12.997 mW within
13.60 mW, the routed netlist EQUIVALENT to the patched RTL. The metal-only
trial routed 14 nets again (35.9 µm before, 148.4 µm after) on spare_02,
31.6 µm from its flop, and its frozen, routing, slack (+45.1 ps) and
electrical checks and clock report passed.

``signoff run signoff/readout_slice_spare.toml --release -j 14 --out
build/signoff/sp06_release`` on the same build, at commit b8f5fa3's
content, 42.6 minutes::

  PASS  mutants      2 of 2 items passed, 2126 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_spare: 32 passed; not applicable: antenna, levels

At a release the main bench alone binds: mutants 28 of 30 and 17 of 20,
coverage 97.5% of lines and 94.9% of branches. The kept-run logic is run
only by ``seek_run_ahead``, an extra bench, since the locked bench holds
no table that makes a seek keep a run. One survivor of the record run
still passed the cases of commit b8f5fa3: the mutation struck one of the
two tables' copies of the head's step, and those cases step table 0 alone.
Commit
614e085 adds the same case one entry up, which fails with table 1's
compare stuck at 0 (SKIP_COUNT 9,249 against 1,053). ``signoff run
signoff/readout_slice_spare.toml --only mutants -j 8`` at that commit's
content then caught 30 of 30 and 20 of 20 with the extra benches::

  PASS  mutants      2 of 2 items passed, 836 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release

The release run has not been repeated at commit 614e085, whose change is
that one bench case.

Not run: the clean ``make signoff`` of releases 1.0 to 1.4. Run sp06 was
built in the working tree, with release 1.0's layout rebuilt in the same
build folder for the frozen and strap checks.

CI
--

``.ci/run`` on a clean clone of commit b8f5fa3 with an empty HOME passed in
44 minutes 34 seconds on this machine, 14 minutes of it beside the
mutation check above. It was not run again on the later commits, which add
one bench case (run in that mutation check) and documents.
