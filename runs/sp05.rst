sp05: release 1.4 with the seek reading runs of double-bit entries two a cycle
=============================================================================

Run sp04's release 1.4 held a beat for hundreds of cycles behind a run of
double-bit table entries, and dropped beats with ``raster_ready`` high
(design review, Release 1.4 before its release, row F8). A seek counted a
double-bit entry at the head as a skip, probed such entries one every three
cycles, and ended where it began when it proved nothing behind the beat.
The walk then skipped eight more of the run and the next seek probed the
rest of it again, so the hold grew with the square of the run. A run of 49
such entries at beats 153 to 201 held beat 153 for about 450 cycles and
dropped 153 beats; a dead line whose last 21 entries were double-bit
dropped 105 beats of the next row.

spare/walker_scan.patch replaces the probe patch of run sp04. A probe reads
both tables, two entries a cycle, from its place to the first entry without
a double-bit error, at the count, or at the lowest place already known not
to be behind, and that entry decides it. The seek halves the gap between
the last entry proven behind and that place with explicit bounds, so no
entry is read twice behind one beat, and it ends at the first entry at or
above the beat without a double-bit error. The queues restart there, so a
beat sees one seek at most, and the double-bit entries in front of it set
uncorrectable_entry as the walk would. The hold's bound is now
12 + 6 × floor(log2(B − 7)) + floor(D / 2) cycles, with B and D counted from
the table (specification, Defect walker). Synthesis gave 34,882 cells and
9,192 registers, 89 more than run sp04.

Tests, before and after
-----------------------

The new extra bench ``seek_double_bit_run`` holds every case. Figures of
the cases run one at a time:

=============================================== ==================== ======================
case                                            before the mend      run sp05's RTL
=============================================== ==================== ======================
run of 49 at beats 153 to 201, 512 entries      DROP_COUNT 153       passes, hold 32 cycles
run of 83 (153 to 235)                          DROP_COUNT 549       passes, hold 49 cycles
run of 95 (153 to 247)                          DROP_COUNT 735       passes, hold 55 cycles
120 entries, 39 to 99 double-bit                DROP_COUNT 268       passes, hold 38 cycles
dead line, last 21 double-bit                   DROP_COUNT 105       passes, hold 70 cycles
dead line, last 48 double-bit                   DROP_COUNT 398       passes, hold 84 cycles
dead line, entries 100 to 219 double-bit        DROP_COUNT 91        passes, hold 103 cycles
=============================================== ==================== ======================

Each hold lies within the bound (66, 89, 95, 72, 70, 84 and 120 cycles).
The walker hold check now allows one cycle for every two double-bit entries
that the seek examines and fails an entry examined twice in one hold. It
failed on a copy whose seek reads one entry a cycle (108 cycles against a
limit of 102 in the last-48 case, where the ports still pass) and on one
that reads an entry twice. The longest holds of ``seek_double_bit`` and
``short_row_backlog`` are 72 cycles each. A run of 200 double-bit entries
inside the dead line (100 to 299) has a bound of 160 cycles, past the
FIFO's 120-cycle window, and drops beats on the mended RTL too (a hold of
143 cycles); it is not a case of the bench.

Layout
------

The first layout of the mended RTL, at 8 threads in the working tree,
routed with 0 violations and +19.6 ps of setup, but its clock report
failed::

  FAIL: func: clk_pix macros insertion 343.3 ps, outside 285 315 ps

The FIFO's read clocks lie in the north-west corner, about 145 µm from the
clk_pix root buffer but over 250 µm from its loads, and the tap search,
which takes its taps at the loads of the tree's nets, had tapped them 5
cells from a level-2 net (305.5 and 321.7 ps against 255 ps before the
root delay). flow/spare/cts_balance.tcl now searches a macro pin again when
it ends later than the trim can take back, with the tree buffers' outputs
as taps too. It aims 30 ps early and brings the branch to the target with
up to three delay cells beside the pin, since a branch cell adds only about
12 ps::

  [INFO FLW-0968] u_crossing_fifo.u_fifo_ram_0.u_macro/rclk (clk_pix): 347.6 ps against 307.1 ps, now 7 cells from clknet_0__11575_, 296.0 ps.
  [INFO FLW-0968] u_crossing_fifo.u_fifo_ram_1.u_macro/rclk (clk_pix): 367.9 ps against 307.0 ps, now 7 cells from clknet_0__11575_, 306.6 ps.
  [INFO FLW-0968] u_crossing_fifo.u_fifo_ram_2.u_macro/rclk (clk_pix): 379.3 ps against 306.1 ps, now 6 cells from clknet_0__11575_, 303.7 ps.

The clk_bond FIFO macros, which have no window of their own, were searched
too; three kept their branch and fifo_ram_3's write clock moved from 172.7
to 159.8 ps. With the macros in their window the walker's table read into
its queue then routed 3.4 ps short::

  Startpoint: u_defect_walker.u_table_1.u_macro
  Endpoint: u_defect_walker.queue[1][0][30]$_DFFE_PP_
          -3.38   slack (VIOLATED)

The path decodes a table word's double-bit flag, which the seek's pair
registers now load as well. flow/spare/route_finish.tcl gained a setup pass
ahead of the hold pass: the logic cells of each path under 10 ps of slack
take the low threshold flavor, which keeps footprint and pins, so no wire
changes::

  [INFO FLW-0972] Setup pass: 12 cells to the low flavor, worst setup slack 28.6 ps over every mode and corner.
  [INFO FLW-0985] Hold pass: 31 buffers, 61 nets routed again.
  [INFO FLW-0981] clk_pix after the trim: 8682 flops at 313.6 to 339.7 ps, 14 macros at 291.2 to 301.8 ps.

The early-leaf step after the trim slowed no leaf in this layout. No
script or patch of an ECO or metal change became unneeded: the metal-only
trial runs on the new database.

=============================== ======================== =========================
figure                          run sp04                 run sp05
=============================== ======================== =========================
setup, SS (sign-off)            +83.7 ps                 +41.0 ps
hold, SS and FF (sign-off)      +29.8 ps, +7.4 ps        +29.7 ps, +9.1 ps
clk_pix flops                   310.7 to 339.9 ps        313.7 to 339.7 ps
flops' mean, skew               323.8 ps, 29.2 ps        323.1 ps, 26.0 ps
macros                          292.7 to 302.8 ps        291.2 to 301.8 ps
clk_bond flops, FIFO macros     151.6 to 161.7 ps,       158.1 to 171.2 ps,
                                to 172.7 ps              153.3 to 176.7 ps
registers, synthesized cells    9,103, 34,227            9,192, 34,868
cells placed, SLVT              45,344, 4.3%             47,115, 3.3%
hold cells, bond input buffers  5,358, 1,017             6,192, 1,254
cells' dynamic power            12.921 mW                13.107 mW
sign-off power                  59.274 mW                59.464 mW
=============================== ======================== =========================

The worst setup path is now the seek's own decision, from the beat key to
the next pair's index (``seek_key[0]`` to ``issue_index[10]``, +41.0 ps).
The cells placed rose by 1,771, of them 641 from synthesis and 834 hold
cells, most behind the bond inputs (1,254 buffers against 1,017). The
clk_bond flops came out about 7 ps later than in run sp04 (mean 161.8
against 154.7 ps), which asks more of the inputs' hold; that cause was not
traced further.

Sign-off
--------

``signoff run signoff/readout_slice_spare.toml -j 14 --record`` at commit
ac8a604's content, 36.8 minutes, in part::

  PASS  lock         3 of 3 items passed, 8 s
  PASS  rebuilt      15 of 15 items passed, 15 s
  PASS  frozen       4 of 4 items passed, 177 s
  PASS  slack        69 of 69 items passed, 188 s
  PASS  equiv        6 of 6 items passed, 203 s
  PASS  bench        18 of 18 items passed, 344 s
  PASS  coverage     4 of 4 items passed, 601 s
  PASS  power        6 of 6 items passed, 662 s
  PASS  clocks       27 of 27 items passed, 766 s
  PASS  ir           2 of 2 items passed, 918 s
  PASS  drc          3 of 3 items passed, 1153 s
  PASS  mutants      2 of 2 items passed, 1291 s
  PASS  gatesim      24 of 24 items passed, 2155 s
  PASS  faults       6 of 6 items passed, 39 s
  figures: ... synth_cells=34868 cell_area_um2=6895 wire_length_um=5.1605e+05
    power_mw=59.464 setup_slack_ns=0.040992 hold_slack_ns=0.009067
    timed_endpoints=80818 exceptions=58 ...
  SIGNOFF PASS readout_slice_spare: 31 passed; not applicable: antenna, levels, record

Mutants: 30 of 30 and 20 of 20, each by the main bench alone. Coverage:
lines and branches 100%, 99.9% and 99.0% by the main bench alone. The
extra benches passed in the coverage runs, with the walker hold check::

  NOTE walker hold: 6 seeks, 63 entries examined (0 double-bit, 0 again), longest hold 72 cycles (limit 78)
  NOTE walker hold: 7 seeks, 93 entries examined (10 double-bit, 0 again), longest hold 72 cycles (limit 78)
  NOTE walker hold: 7 seeks, 451 entries examined (411 double-bit, 0 again), longest hold 103 cycles (limit 121)

for ``short_row_backlog``, ``seek_double_bit`` and ``seek_double_bit_run``.

Release 1.4's own checks, as ``make signoff`` runs them, on the same build:
every one passed but the power split, and the metal-only trial passed too
(10.5 minutes for all). The power split failed against the limit of
13.06 mW, which counted the 123 registers of run sp04's mends::

  FAIL: cells' dynamic power 13.107 mW is above 13.060 mW

The mends now add 212 registers (9,192 against release 1.3's 8,980), and
the specification's rule for the limit, release 1.3's 12.65 mW plus 2% and
1.26 µW for each register that the mends add, gives 12.90 + 0.27 =
13.17 mW (specification, Release 1.4). The split then passes::

  PASS: cells' dynamic power 13.107 mW is within 13.170 mW

The locked goal of 59.6 mW on the whole block holds at 59.464 mW. The
others gave: SLVT 3.3% of 47,115 cells, utilization 56.2%; spare cells 70
clusters, farthest register 22.8 µm (limit 25); the metal-only trial routed
13 nets again (77.4 µm before, 201.1 µm after) on spare_02, 48.7 µm from
its flop; the routed netlist EQUIVALENT to the patched RTL.

``signoff run signoff/readout_slice_spare.toml --release -j 14 --out
build/signoff/sp05_release`` on the same build, 32.2 minutes::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_spare: 32 passed; not applicable: antenna, levels

Not run: the clean ``make signoff`` of releases 1.0 to 1.4. Run sp05 was
built in the working tree, with release 1.0's layout in the same build
folder.

CI
--

``.ci/run`` on a clean clone of commit 9999991 with an empty HOME passed in
20 minutes 18 seconds on this machine.
