Verification
============

The readout slice is checked by one self-checking testbench,
``tb/readout_slice_tb.sv``, against a reference model, ``model/readout_model.sv``.
Both were written from the specification and the interface description, not
from the RTL. The bench instantiates the design once as ``dut`` with its
default parameters and drives it only at its ports.

Reference model
---------------

The model is a SystemVerilog class that follows the stream rather than the
clock. It takes every valid bond beat in order, numbers it as the bond receiver
does, and passes the accepted entries to a model of the pixel side: parity
check, defect walker, row assembly and close, lost rows, and correction at row
close. Every closed row becomes 1,024 expected raster beats with their markers.
The model also keeps CONTROL, STATUS, the table, its count and index, the ECC
injection masks and the four counters, and gives the expected outcome of every
register access when the access completes.

Timing is left out on purpose. The bench compares the order and content of the
raster beats, not the cycle they leave in, so the model needs no latency. What
the model cannot know is which beats a full FIFO drops. The runs are therefore
built so that no beat is dropped, or so that the drops follow from DROP_COUNT:

* The bond driver paces new rows on the expected raster backlog, so the read
  side always frees a buffer before the FIFO fills.
* The overflow run holds ``raster_ready`` low until the FIFO is certainly full.
  Every later beat is then dropped until ready rises, so DROP_COUNT gives the
  number of beats that the FIFO held. The bench holds these beats back from
  the model until it has read DROP_COUNT.

A few outcomes depend on timing that the specification leaves open. The model
then gives a range for a counter or leaves a status bit open:

* Beats that a bond reset may take out of the FIFO. The bench sends the last
  40 beats before the reset with zero codes, in a row closed without
  correction, so only STALE_COUNT depends on them.
* Drops around a pixel reset, which are open until the bench clears
  DROP_COUNT and STATUS.dropped_beat at the next quiet point.

Testbench
---------

The bond bus, the APB master and the raster ready each have a process of
their own, and the runs call the first two through small tasks. A raster
monitor takes every transferred beat, compares it with the model's next
expected beat and reports the run, time, frame bit, row, line, beat, lane and
both codes on a mismatch. It also checks that data and markers hold while
``raster_valid`` is high and ``raster_ready`` low, that ``raster_valid`` is low
during a pixel reset, and that ``apb_prdata`` is zero outside a read's last
access cycle.

In test modes the monitor samples the raster port on ``scan_clk`` during shift,
and the APB master runs on ``scan_clk`` too, since the pclk domain is clocked
by it. The test inputs change 1 ns after a rising edge of ``scan_clk``, as the
interface's test protocol asks. A capture's ``test_occ_pix`` and
``test_occ_bond`` are launched two rising edges before the one after which
``test_se`` falls, a full period ahead of that pulse, and are cleared one edge
after ``test_se`` has risen again. During capture the bench counts the changes
of the raster outputs instead, and each change passes one beat. Two changes
must lie one clk_pix period apart, on consecutive edges.

The RTL has no scan chains, while the routed netlist has sixteen, whose flops
hold the functional state and lose it at the first shift cycle. The
``test_modes`` run therefore finds out which design it drives. With
``raster_ready`` low it shifts random bits into ``test_si`` and looks for each
chain's length and polarity at ``test_so``, taking a length only when at least
64 later samples match. Either all 16 chains pass data or ``test_so`` stays low
for 1,024 cycles, and anything else fails the run, unknown bits included. On a
design with chains every ``test_so`` bit in shift is compared with the bit that
entered its chain, each capture is unloaded in full, and no raster beat,
register or bond beat is compared with the model until the three resets that
end the run. The checks that the chained netlist replaces are listed below.

======================================================== ==============================================
check on the RTL and the synthesized netlist             on the routed netlist with chains
======================================================== ==============================================
one raster beat per ``scan_clk`` cycle in shift,         per-bit chain compare and output timing
compared with the model
raster beat held while ``raster_ready`` is low, in shift per-bit chain compare and output timing
APB reads in shift compared with the model               a read held open for 40 cycles, timing only
bond beats in shift and capture taken by the model       random bond inputs must not disturb the chains
exactly two raster output changes in the pixel capture,  at most two changes, and at least one changed
both beats compared                                      bit in the pixel chains
``raster_valid`` stays high in capture                   not checked
rows continue from the state before test mode            all three resets, then a fresh checked stretch
======================================================== ==============================================

On the chained netlist this run cannot count the capture pulses exactly, and
we keep the bound. In capture the only outputs of the clk_pix domain are the
raster port's flops, and the clk_bond domain has no output at all. A pulse is
seen at the port only when it loads a value that differs from the one held,
and after a shift every flop behind the port holds chain data. With
``raster_ready`` high each pulse loads the next entry of the skid buffer, taken
from the spare entry or from the median stage, whose contents and whose
response to a third pulse follow from scan data that the bench cannot place.
Placing it would need the chain position of named flops (the spare entry, the
median register, the bond beat counter), which only the chain list written
with the netlist gives. The bench takes no file from the flow and learns the
chains from the ports alone, which give their lengths and polarities but not
which flop sits where. A controller that gave one or three pulses would
therefore not be caught here on the chained netlist. The RTL and the
synthesized netlist count exactly two changes per pixel capture and none per
bond capture, and the controller simulation counts the pulses of the
controller's own cells. The changed-bit checks rest on random chain contents,
and chains longer than 960 flops make the run fail.

At quiet points (bond idle, all expected beats received) the bench reads
STATUS, CONTROL, TABLE_COUNT and the four counters and compares them with the
model, and checks ``apb_irq`` against the enabled status bits. A run stops
after 20 errors, and fails on an APB access without ``apb_pready`` within 200 pclk
cycles, when no raster beat arrives for 20,000 cycles while beats are expected,
and after 1 ms of simulated time. It passes when its last line is
``BENCH PASS``.

The bench builds with ``verilator --binary --timing`` from the repository root
and is run once per run name, with ``+period_ns`` giving the clk_pix period.
clk_bond runs at 2.0 ns and pclk and scan_clk at 10 ns. ``+seed=N`` changes the
random codes, defects and ready pattern of a run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run (``+test=``)
     - stimulus
     - checked beyond every raster beat
   * - ``workload``
     - Two frames of three full rows, ready high, 44 defects and parity
       errors at 1 in 2,048 codes.
     - Prints ``FIGURE row_cycles`` (worst row, first to last raster beat) and
       ``FIGURE row_latency_cycles`` (clk_bond edge that samples beat 1,023 to
       the row's first raster beat).
   * - ``random_ready``
     - Six rows over two frames, ready in random runs at 35 to 80% high, gaps
       in the bond stream, correction cleared and set again within rows. Then
       a frame of two rows with ready 35% high throughout.
     - Beats hold while ready is low; correction is taken at row close.
       Notes the slowest row of the last frame, first to last beat, and the
       cycles with ready high in it.
   * - ``dense_defects``
     - 16 defects in one beat, a 256-pixel segment at a row's end and a dead
       line on cy 3 (512 entries). A second table holds the keys of cluster
       row 1535, including x = 4095, y = 6143, and one of row 1026.
     - No beat dropped or entry skipped; the high-row keys are never applied to
       rows 0 to 3 (row 1535 itself is reached in ``row_1535``, below). Prints
       ``FIGURE row_latency_cycles``.
   * - ``table_order``
     - Equal and falling keys, unlisted addresses, table access while the
       walker is active, 4,096 entries (every half beat of two rows), a 4,097th
       write, then 520 entries over the old contents, walked to their end at
       table address 260, and one entry appended between frames.
     - pslverr and TABLE_COUNT on each write, table_full, TABLE_DATA and
       TABLE_INDEX read-back with wrap, entries past the count unused, the
       appended entry used and not skipped.
   * - ``ecc``
     - Twelve entries written with ECC_INJECT_DATA and ECC_INJECT_CHECK: single
       errors in key, mask, bit 31 and check bits, double errors first, in the
       middle and last. Then a single error in each of the 32 data and 7 check
       bits, once in an entry of each table (78 entries).
     - Single errors read back and apply corrected; double errors are skipped
       and set uncorrectable_entry without SKIP_COUNT.
   * - ``parity``
     - Random parity errors, all 16 lanes of a beat, all four same-color
       pixels of a cluster, a defect on a failing pixel, and four rows with
       every code failing.
     - PARITY_COUNT saturates at 65,535; ``apb_irq`` falls within four pclk
       cycles of clearing parity_error; correction off for one row.
   * - ``overflow``
     - Ready low over two rows: the held row is cut short by the full FIFO and
       the next two rows are lost whole. The lost part of the held row has 80
       table entries on beats 100 to 139, and beats 0 to 39 of the next row
       received have every lane in the table. The same across a frame start,
       whose beat is lost. Thirty one-beat rows and the same stall at rows 32
       to 37, so row 35 is lost and row 36 receives its beat 1,023 alone. The
       first again, with the walker enable set during the stall.
     - Stale words, lost rows sent as zeros above row 31 too, frame start on
       the stale row 0, DROP_COUNT, STALE_COUNT and SKIP_COUNT; the walker
       catching up after the gap (below), a row opened and closed by one entry,
       the walker rewound by the change of the frame bit, and a set enable
       taking effect there from entry 0.
   * - ``rows``
     - Beats ahead of the first frame start, a short row, long rows by 100,
       150 and 1,300 beats, a lost row start, a one-beat row, a lost frame
       start, frames ended early by the next frame start, markers with valid
       low. Last, a row 65,540 beats too long.
     - short_row, long_row, DROP_COUNT with all 1,300 beats counted, and
       65,535 from the one entry after the longest row.
   * - ``resets``
     - Each reset alone in mid-traffic: rst_pix_n while a row arrives and
       another leaves, with an APB read in flight; rst_bond_n with beats,
       frame starts included, presented during it and in the first cycle of
       its release; rst_apb_n during an access, with ``apb_irq`` high.
     - An APB read of CONTROL and STATUS, a bond beat and ``raster_ready`` in
       the first cycle after each reset; pslverr during the pixel reset,
       reads starting 1, 12 and 13 pclk cycles after it (the last served);
       then 42 more pixel resets, with one access starting in each pclk
       cycle from 1 to 14 after the release, three times over (reads of
       CONTROL and STATUS, writes of TABLE_INDEX). Each access must end with
       ``apb_pready``, a served one must match the model and one that ends
       with pslverr must have no effect, shown by a read of TABLE_INDEX from
       cycle 13 on; from cycle 13 every access must be served;
       the release beat ignored and the third one counted; a new frame at
       the next frame start, whichever its frame bit; pixel_reset and
       its interrupt; ``apb_irq`` low during and after the APB reset; table
       contents kept and TABLE_COUNT cleared; IRQ_ENABLE cleared by the APB
       reset only.
   * - ``table_reload``
     - A reload with the sensor stopped, and one while frames run: clear the
       enable, read walker_active as 0, reload, set the enable.
     - The old table stops at once, the new one starts at the next frame start,
       and a write after the enable but before the frame start is used.
   * - ``test_modes``
     - Row 0 waits at the port while row 1 arrives. A chain search of up to
       1,024 shift cycles. Shift with ready high and APB reads, bond beats one
       per ``scan_clk`` cycle, 200 ns with ``scan_clk`` parked, a capture of
       the pixel domain with a bond beat waiting, a capture of the bond
       domain, shift again and back to functional mode. With chains the same
       shift, park and captures with random bond inputs and a read held open.
       Then all three resets, a new table and two rows.
     - In shift one raster beat per ``scan_clk`` cycle, outputs and
       apb_pready moving only at rising edges of ``scan_clk``, and nothing
       while it is parked. Two changes of the raster outputs in the pixel
       capture and none in the bond capture; the bond beat taken twice by the
       bond capture and not at all by the pixel capture. ``test_so`` low while
       ``test_se`` is low, and capture changes within 16 ns of the closing
       edge, two changes on consecutive clk_pix edges. With chains, the unselected fast domain's chains unchanged by a
       capture and the selected one's changed, at most two raster output
       changes in the pixel capture and none in the bond capture. After the
       resets, every beat and register matches the model.

Extra benches
~~~~~~~~~~~~~

Two more runs are given to the sign-off command as extra benches, so that its
coverage and mutants checks take them with the main runs. They are not among
the main bench's runs, which sign-off also simulates on the synthesized and
routed netlists, and so they run on the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - run
     - stimulus
     - checked
   * - ``row_1535`` (``tb/readout_slice_tb.sv``)
     - One frame of all 1,536 cluster rows through the slice's ports, ready
       high. Rows 0, 2, 3, 511, 1023, 1026, 1534 and 1535 are full, the others
       one-beat rows. The table holds a dead line on y = 6142, the pixels
       (0, 6140), (2049, 6141), (4095, 6140) and (4095, 6143), 40 random
       defects of row 1535, 10 of row 1534, one each in rows 1026 and 2, and 10
       in row 0. Parity errors at 1 in 4,096 codes.
     - Every raster beat of the frame compared with the model, the flags of
       row 1535 included, and the registers at the end.
   * - ``fill_tag_wrap`` (``tb/frame_banks_tb.sv``)
     - The frame banks alone, driven at their own ports with the read side
       played by the bench: 65,540 rows of one entry each at beat n % 1,024,
       closed short by the next row's entry (the last one at beat 1,023).
     - Each row's fill tag is n % 65,535 and never 65,535, its row number and
       first-row mark, the word it wrote read back with its tag and pixels, and
       another word of its buffer read with a different tag. The tag wraps
       from 65,534 to 0 exactly once and every short row is signalled.

The only way to reach row 1535 at the ports is a frame that reaches it. Rows
start only at a row start or a frame start, and every row up to 1535 leaves
as 1,024 raster beats, lost and short rows included, so the frame takes
1,572,864 output cycles (1.56 ms) whichever rows carry beats. One-beat rows
keep the bond side short. The run takes 11.5 s in Verilator on the RTL, inside
the 30 s of a run, but at the 4 to 10 µs/s of the gate-level runs it would
take several minutes on each netlist, so it is not one of the main runs. A
walker that drops bit 10 of the row from its beat key passes
``dense_defects`` and fails ``row_1535`` at the first flagged pixel of row
1026 (x 77, y 4105).

The fill tag wrap is reached by real rows, not by a deposited tag. Through the
slice's ports it needs 65,535 rows of 1,024 output cycles each, about 65 ms,
while the banks alone take a one-entry row every few cycles and reach it in
185 µs of simulated time (0.2 s). The unit bench drives only the banks' ports
and reaches inside nothing.

Walker catch-up
~~~~~~~~~~~~~~~

The first stall of ``overflow`` checks that the walker holds a beat while it
skips entries behind the stream. The FIFO holds 68 beats of row 2, so beats
100 to 139 and their 80 entries are certainly lost, together with one entry
at beats 190 and 195 and one in each of the lost rows 3 and 4. Beat 0 of row
5 then finds 84 entries behind it. At two a cycle the walker needs 42 cycles,
in which about 20 beats arrive, well inside the FIFO's 64. The bench checks
that no further beat is dropped (DROP_COUNT exact), that SKIP_COUNT equals the
number of loaded keys between the first lost beat of row 2 and row 5, counted
by the bench itself, and that every lane of beats 0 to 39 of row 5 is
corrected.

A walker that does not hold the beat takes at most two entries per beat, so it
would still be skipping when beats 0 to 39 pass, and their entries would fall
behind and be skipped in turn. A copy of the model with that walker fails the
run at the first pixel of row 5 (x 0, y 20), and the same copy passes the
``overflow`` run as it stood before this test was added.

Assumptions
-----------

Where the specification leaves a choice, the model takes the following, and
the runs agree with the RTL on each:

* STALE_COUNT counts each stale word once per row, at its own line, and 1,024
  words for each lost row.
* DROP_COUNT grows by the dropped count of each entry taken, which is exact up
  to 65,535.
* A double-error entry sets uncorrectable_entry only; SKIP_COUNT counts entries
  left behind the stream.
* A frame's first received row is the first row whose frame bit differs from
  the previous row's, or a row begun by a frame start.
* TABLE_DATA reads are allowed past TABLE_COUNT while the walker is inactive.

The bench does not depend on the following, which the specification leaves
open: the frame bit after a bond reset, the parity and drop counts of entries
discarded after a pixel reset, and when the read-ahead of the tables reports
a double error. An APB access to a pixel register that starts within 12 pclk
cycles after ``rst_pix_n`` rises may end either way. The bench takes either
outcome, but checks that the access ends, that a served one matches the model
and that one ending with pslverr had no effect. On the RTL, accesses starting
in cycles 1 to 7 ended with pslverr and those from cycle 8 on were served.

The interface (Resets) says that the beat sampled at the first clk_bond edge
after ``rst_bond_n`` rises is ignored and not counted, and that from the second
edge on beats are dropped and counted until a frame start. The bench sends a
frame start beat at the first edge and keeps the bus idle at the second.

Results
-------

The eleven runs and the two extra benches pass with Verilator 5.046 on the
default seeds, and ``random_ready``, ``resets`` and ``test_modes`` also on
seeds 1 to 5. The sign-off design, bench and coverage checks pass with them.
``test_modes`` and ``resets`` also pass on the routed netlist of route04's
commit, in the gate-level form that sign-off simulates, from random starts on
seeds 1 and 2. There the pixel capture showed two output changes on
consecutive edges and the bond capture none, and accesses to pixel registers
starting 1 to 7 pclk cycles after the pixel reset ended with pslverr, as on
the RTL. The four-state simulator and
seeds 6 to 20 were last run on the bench before the release-window sweep,
the slow-ready frame, the row-1535 run and the new select timing, and not
since.

In run route05 (commit 56f71d1) the sign-off command ran every bench run on the
synthesized and the routed netlist from three random starts and from all ones
(22 of 22 pass), reached 771 of 771 lines and 335 of 335 branches with the
extra benches (334 by the main bench alone), caught 30 of 30 and 20 of 20
mutants, and saw each of the three faults below fail its check. The controller
simulation, the scan shift simulation through all 16 chains and the four-state
reset simulation passed on the routed netlist in the same run.

======================= ========= ==================================
figure                  value     run
======================= ========= ==================================
row_cycles              1,024     ``workload``
row_latency_cycles      21        ``workload``
row_latency_cycles      21        ``dense_defects``
slowest row, ready 35%  3,196     ``random_ready``, its last frame
======================= ========= ==================================

The slowest row takes 2,729 to 3,592 cycles on seeds 1 to 5, since the
ready runs are random. Each such row had ``raster_ready`` high in exactly
1,024 of its cycles, so ready was high about 32% of the time.

======================= ============= ========================
run                     simulated     Verilator wall time
======================= ============= ========================
``workload``            18 µs         0.17 s
``random_ready``        30 µs         0.23 s
``dense_defects``       61 µs         0.51 s
``table_order``         357 µs        3.02 s
``ecc``                 44 µs         0.31 s
``parity``              23 µs         0.21 s
``overflow``            102 µs        0.85 s
``rows``                165 µs        1.27 s
``resets``              49 µs         0.40 s
``table_reload``        34 µs         0.28 s
``test_modes``          33 µs         0.25 s
all runs                              7.5 s
``row_1535`` (extra)    1.56 ms       11.5 s
``fill_tag_wrap``       185 µs        0.18 s
(extra, banks alone)
======================= ============= ========================

Frame rate
~~~~~~~~~~

The bench figures give one slice's rate for its half of the 8,192 × 6,144
array at 240 frames/s, 1,536 cluster rows in 4.167 ms. A row period is
2.713 µs, or 2,882 clk_pix cycles at 1,062.5 MHz.

================================== ============== ================= ==================
side                               cycles a row   share of a period source
================================== ============== ================= ==================
bond, 1,024 beats at 500 MHz       2,176          75.5%             specification
raster output, ready high          1,024          35.5%             ``workload``
first raster beat after last beat  21             0.7%, once        ``workload``
raster output, ready 35% high      3,196          111%              ``random_ready``
================================== ============== ================= ==================

The read side must send a row within each row period on average, while the
double buffer and the FIFO only absorb the difference of one row. With ready
high a row leaves in 1,024 cycles, so the slice carries 240 frames/s with
a factor of 2.8 to spare, and the 21-cycle latency adds nothing to the rate
since it overlaps the next row. The specification sets no pattern for
``raster_ready``, so the slowest one that the bench drives was measured
instead. At 35% high in random runs of 1 to 40 cycles a row takes 3,196
cycles, 11% over the period, so an ISP that holds ready that low would lose
rows at 240 frames/s. The rate needs ready high in at least 1,024 of every
2,882 cycles (35.5%) over each row.

The ``rows`` run spends 130 µs of its time on the row that is 65,540 beats
too long, which is the shortest way to saturate an entry's drop count.

Coverage
~~~~~~~~

The sign-off coverage check counts the lines and branches of the RTL reached
by all runs together. Two additions raised the branches from 324 of 329
(98.5%) to 328 of 329 (99.7%). Lines were already all reached. In run route03
the RTL of the freeze gave 771 of 771 lines and 335 of 337 branches (99.4%).

================================================ ============= ============
branches reached                                 RTL unit      run
================================================ ============= ============
drop count saturated at 65,535 in one entry      bond receiver ``rows``
record of a row opened and closed by one entry   frame banks   ``overflow``
================================================ ============= ============

The second line covers three branches, the row number, first-row mark and
fill tag that a closing row takes from its entry when no row is open.

The main bench leaves one branch, the wrap of the fill tag from 65,534 to 0. A
tag is taken by every row that opens, and every row closed takes 1,024 raster
cycles, so through the ports the wrap needs about 65 ms of simulated time, far
more than the runs can spend. The ``fill_tag_wrap`` unit bench reaches it with
65,540 real one-entry rows at the banks' own ports, and with the extra benches
the sign-off coverage check counts 771 of 771 lines and 335 of 335 branches
(in the sign-off coverage check of these benches). The main bench alone gives 334 of 335 branches (99.7%),
which is what a release counts. The clamp on slot reads in
``transpose_correct``, which only a slot pointer that has not been reset can
take, is excluded in the sign-off configuration with that reason, the only
coverage exclusion.

The mutants check catches 30 of 30 mutants over all modules and 20 of 20 in
control logic. Three more were proved equivalent and one was set aside as a
RAM address change. The same holds with the two extra benches in the runs. The survivors of the draw before these runs were caught as
follows.

============================================================ ================
mutant                                                       caught by
============================================================ ================
fast gate enable of the clk_pix controller stuck at 1        ``test_modes``
scan_clk inverted at the pclk test clock select              ``test_modes``
bit 8 of the walker's head address in the table count check  ``table_order``
one data bit's correction inverted in table 1's decoder      ``ecc``
``apb_irq`` set instead of cleared in reset                  ``resets``
bit 5 of the row sent stuck at 0 in the lost-row logic       ``overflow``
FIFO macro read enable stuck at 1                            not drawn again
============================================================ ================

Gate-level checks
-----------------

Two short checks run on the last netlist of the flow (the placed one in CI,
the routed one in ``make signoff``), with
the kit's cell models and our macro models. Both simulate in four states with
path delays and timing checks off, so every flop and macro word starts
unknown. The kit ships models of its RVT cells only, so each LVT and SLVT cell
of the netlist is simulated as a wrapper around its RVT twin, written at run
time. They run as ``make scan-shift-sim`` and ``make reset-x-sim``, and
``NETLIST`` names another netlist (``CHAIN_LIST`` its chain list). Both
benches run clk_pix at the period that ``PIX_PERIOD_NS`` sets (see clk_pix
period below).

Scan shift
~~~~~~~~~~

``tests/scan_shift_tb.sv`` shifts one random pattern through all 16 chains at
once, following the test protocol of the interface description: test_mode and
test_se high, scan_clk at 10 ns, and test_si changing 1 ns after each rising
edge of scan_clk. clk_pix, clk_bond and pclk run freely, and the functional
inputs and the three resets take random values in every cycle, so nothing but
the chains may move a scan flop. The chain lengths and each flop's polarity
come from the chain list written with the netlist. The list must hold exactly
16 chains, numbered from 0, with their positions in order.

The shift lasts twice the longest chain plus 16 cycles, so every chain fills
and then passes its first fill out at test_so. Each bit that reaches test_so is
compared with the bit that entered the chain, inverted when the chain's length
is odd. Before each rising edge the bench also compares the QN of every listed
flop with the bit that the flop should hold. This checks the order of the list,
which test_so cannot do alone: a chain in which every stage inverts gives the
same output stream in any order of its flops.

Reset from unknown
~~~~~~~~~~~~~~~~~~

``tests/reset_x_tb.sv`` starts in functional mode with every flop, macro word
and input unknown and all clocks running. At 40 ns it checks that the run did
start unknown, then asserts the three resets together for 300 ns and releases
them between clock edges. After the release it reads ID, IRQ_ENABLE and four
pixel-side registers, writes IRQ_ENABLE, reads an unlisted address and clears
STATUS, while the bond side sends two short rows once the banks are cleared.
raster_ready is high three cycles in four, at random.

From 200 ns after the resets fall until 4 µs after their release, the bench
samples each output in the middle of its clock's cycle. The following must be
known:

* raster_valid and the three raster markers, at every clk_pix cycle,
* apb_pready, apb_pslverr and apb_irq, at every pclk cycle,
* raster_data while raster_valid is high, and apb_prdata in the last cycle of
  a read.

test_so must be 0 from the first nanosecond on. The design's own assertions
are switched on when the resets fall, because before that every state is
unknown. The same bench also runs on the RTL.

Gate-level results
~~~~~~~~~~~~~~~~~~

Both checks pass on the placed netlist, with four simulator threads.

================== ============== ========= =====================================================
check              design         wall time outcome
================== ============== ========= =====================================================
scan shift         placed netlist 8 to 11 s 1,194 shift cycles (12 µs). Chains 0 to 13 hold 588
                                            or 589 flops, 14 holds 499 and 15 holds 85. 10,296
                                            bits at test_so and 7,987,239 flop states compared,
                                            no mismatch
reset from unknown placed netlist 2 s       4.3 µs. Five control outputs unknown before the
                                            reset, none after it in 4,353 clk_pix and 410 pclk
                                            samples, with 2,048 raster beats and 9 reads
reset from unknown RTL            0.3 s     the same figures
================== ============== ========= =====================================================

Each check was seen to fail on inputs broken on purpose, which are not kept.

====================================================== ==========================================
broken input                                           outcome
====================================================== ==========================================
netlist with the scan inputs of flops 100 and 300 of   298 mismatches at test_so on chain 0, and
chain 0 exchanged (a chain of 388 and a loop of 200)   flops 100 to 299 stay unknown
chain list with chain 3 one flop short                 301 mismatches at test_so on chain 3
chain list with flops 100 and 102 of chain 0 exchanged none at test_so, 1,096 at the flops
chain list without chain 15                            stops before simulation (15 chains)
chain list naming an instance not in the netlist       stops at compilation
no chain list, or no netlist                           stops before simulation
netlist in which bit 7 of IRQ_ENABLE keeps its value   apb_irq unknown from 370 ns until IRQ_ENABLE
in reset                                               is written at 705 ns, 36 samples in all
====================================================== ==========================================

Neither check times anything. Hold on the shift paths and the timing of the
test inputs are left to the timing sign-off.

Controller simulation on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/controller_netlist_tb.sv`` drives a whole netlist at its ports and
counts, through hierarchical references, the rising edges that reach the CLK
pin of every flop. Only the 20 flops of the two clock controllers are left
out, because they hang on the free-running branches by design. A flop's
domain is taken from the RTL instance that it came from, never from the clock
net that the layout gave it. The bond receiver, the write side of the
crossing FIFO and the clk_bond reset synchronizers are on clk_bond, the APB
registers and their reset synchronizer on pclk, and every other flop on
clk_pix. A flop of an instance not in this map stops the run.

clk_pix runs at the period that ``PIX_PERIOD_NS`` sets, clk_bond at 500 MHz,
and pclk and scan_clk at 100 MHz. Their phases are set so that no two of them
ever rise in the same femtosecond, and every edge at a flop is matched to its
source by its time alone. The bench stops if a clk_pix period would put a
clk_pix rise on the half-picosecond grid of the other clocks. An edge that matches no source of the flop's own domain, or that ends
unknown, fails its window. The test inputs follow the test protocol of the
interface description and change 1.0 or 4.0 ns after a rising edge of
scan_clk. After the first func windows the bench enters test mode and runs
three rounds of four patterns, one per capture case. Each pattern shifts 3 to
12 cycles, captures and returns to shift, with random idle gaps that move the
fast clocks against scan_clk.

=================== ============================================ =================================================
case                window                                       expected at every flop
=================== ============================================ =================================================
``func``            100 ns in reset and 100 ns out of it, before every edge of its own clock, no scan_clk edge,
                    test mode and after it, scan_clk pulsing     though scan_clk pulses throughout. Each source
                                                                 gives at least one edge fewer than its whole
                                                                 periods in the window
``shift``           the shift cycles of each pattern             one scan_clk edge per cycle in all three domains,
                                                                 no fast edge
``capture_pix``     closing edge to the end of the               clk_pix flops two consecutive clk_pix edges within
                    back-to-shift pulse, test_occ_pix alone      16 ns of the closing edge, clk_bond flops none,
                                                                 pclk flops the scan_clk edges only
``capture_bond``    as above, test_occ_bond alone                the same with the domains exchanged
``capture_both``    as above, both selects                       two pulses at the flops of each fast domain
``capture_pclk``    as above, both selects low, 1 to 3 scan_clk  no fast edge anywhere, every scan_clk edge at the
                    pulses with test_se low                      pclk flops
``scan_gate_low``   every capture pattern, closing edge to the   each controller's scan gate output (join pin B)
                    fall of the back-to-shift pulse              low, and in the chosen controller exactly two fast
                                                                 gate pulses inside the window
``fast_gate_low``   every shift cycle of each pattern, from its  each controller's fast gate output (join pin A)
                    first shift pulse to the closing edge        low; an unknown value fails
=================== ============================================ =================================================

The last two cases show the values that release 1.3's test-mode constraints
hold by case analysis at each controller's join (specification, Release 1.3,
Test modes). Each fails if it has checked no pattern or no cycle. The scan
gate's window runs to the back-to-shift fall because, under the protocol,
scan_clk does not pulse between the two capture pulses, so a scan gate left
open would first pass a pulse there. Neither case covers the pulse that
enters test mode or the idle gaps, and the netlist runs without cell delays,
so a glitch that only delays would make is not seen.

``make controller-netlist-sim`` runs the bench once on ``NETLIST`` and prints
one line per case, and fails if any case fails or the bench does not reach
its end. ``FLOP_LIST`` names a file whose first column lists cells, such as the
ECO's list of added cells. Each of them must be in the netlist, and each flop
among them is counted as listed in the results.

``tests/cases/clock_on_free_branch.py`` copies a netlist with the CLK pin of
one flop moved to the free-running clk_pix net, the one that feeds the pixel
controller's fast gate. It takes the first ``u_pixel_registers.corrected_*``
flop of the ECO, or ``u_pixel_registers.access_busy`` where the netlist has no
ECO flop. ``make controller-netlist-self-test`` runs the clean netlist and
then the copy, and passes only when the copy ends with the bench's own FAIL
line. ``tests/cases/controller_enable_high.py`` then makes four more copies,
each with one controller gate's enable tied high (the scan or the fast gate of
either controller), and the self-test passes only when each fails its own
case, ``scan_gate_low`` or ``fast_gate_low``, with an error that names that
controller.

We ran both targets at commit 6359cb6 with four simulator threads, seed 1 and
2.1 µs of simulated time per run.

===================================== ======================== ============ ===================================
netlist                               flops checked            wall time    outcome
===================================== ======================== ============ ===================================
release 1.0, routed (route07,         8,886: 8,262 clk_pix,    4.7 to 5.3 s all six cases pass, 4,552,809 flop
SHA-256 475c4f810d61...)              517 clk_bond, 107 pclk                edges matched
ECO, routed (SHA-256 681d34c43c69...) 8,960: 8,336 clk_pix,    2.4 to 5.3 s all six cases pass, 4,592,029 flop
with its list of added cells          517 clk_bond, 107 pclk,               edges matched
                                      74 listed
release 1.0, placed (route07)         8,886                    5.2 s        all six cases pass (script run
                                                                            directly, with the self-test)
===================================== ======================== ============ ===================================

The self-test, which runs the clean netlist first, took 5.2 to 17.8 s and
passed on all three netlists. On every copy ``func`` passes, since a
free-running clock gives the same edges in functional mode, and ``shift`` and
the four captures fail on the moved flop alone. The first error on the ECO's
copy reads::

  shift: pattern 0, 3 shift cycles: u_pixel_registers.corrected_held[0]$_SDFFE_PP0P_
  (clk_pix, listed) got 30 clk_pix and 0 scan_clk edges for 0 and 3

Two more broken copies of release 1.0's routed netlist were run once and not
kept. A bond receiver flop moved onto a clk_pix leaf of the gated tree fails
``func`` and the three fast captures, and passes ``shift`` and
``capture_pclk``, where both gated clocks carry scan_clk alone. The APB
interrupt flop moved onto the scan_clk port fails ``func`` only, with 10
scan_clk edges in each window.

The following are not checked here:

* Timing. Paths and timing checks are off, so insertion delay, skew and the
  settling of the test inputs are left to the timing sign-off and the clock
  reports. A glitch that only the cell delays would cause is not seen.
* The controllers' own flops, and the clock pins of the banks, the tables and
  the FIFO macros, which are not flops.
* The protocol's window edges over many seeds, a select changed at the latest
  moment and resets held low in test mode. The controller simulation below
  covers these on the RTL, and the resets stay high here in test mode.
* The default ``NETLIST``, the placed netlist of the current flow, was not run
  through make, because a layout flow was running at the time. route07's
  placed netlist was run with the script instead.

Controller simulation
---------------------

``tests/clock_controller_tb.sv`` drives both clock controllers as the top
connects them, each feeding the reset synchronizer of its domain. It reads the
RTL with the kit's models of the ICG, OR, inverter and AO cells, and the LVT and
SLVT cells are simulated as wrappers around their RVT twins. clk_pix runs at
the period that ``PIX_PERIOD_NS`` sets and clk_bond at 2.0 ns, each from a
phase drawn from the seed, and scan_clk pulses are 5 ns high in a 10 ns
period.

``make controller-sim`` runs every case below on seeds 1 to 8, one simulation
per case and seed, and prints one line per case with its result and any
failing seeds. It fails if any case fails.

The stimulus keeps to the test protocol of the interface description, at the
edges of its windows:

* test_se falls at the rising edge of scan_clk in even patterns and 4.0 ns
  after it in odd ones, and rises again at either moment.
* The selects change at the edge or 4.0 ns after it, in a shift cycle before
  the one in which test_se falls, and hold through the capture.
* After the closing edge scan_clk stops for 16 to 40 ns, drawn at 1 ps, before
  the pulse in which test_se rises. Half of the patterns also stretch their
  shift cycles by up to 3 ns. Every capture therefore meets the fast clocks at
  a new phase.
* A pattern shifts for 2 to 6 cycles (2 to 40 in ``shift``). The pulse in which
  test_se rises reaches no domain, because its own falling edge opens the
  scan_clk gate.

A monitor on each clk_out checks that every rising edge comes with a rising
edge of its fast clock or of scan_clk in the same time step, and that every
high and low phase lasts at least half of its source's period (5.0 ns for a
scan_clk pulse). At the closing edge of each pattern the bench checks that each
domain got one scan_clk pulse per shift cycle and no fast pulse. At the pulse
in which test_se rises it checks the capture: exactly two fast pulses in each
selected domain, on consecutive edges and ended within 16 ns of the closing
edge, none in an unselected domain, and no scan_clk pulse. In test mode each
domain reset must follow rst_n within 1 ps. A select changed less than a
period ahead is outside the protocol, so every case expects an exact count.

================= ================================================ ===========================================
case              stimulus (48 patterns unless stated)             checked beyond the monitor and counts
================= ================================================ ===========================================
``func``          func for 40 ns in reset and 40 ns out of it,     every fast edge reaches clk_out, and each
                  four patterns, then func again                   clock gives at least one edge fewer than
                                                                   its whole periods in 40 ns
``shift``         2 to 40 shift cycles, random selects             one scan_clk pulse per shift cycle, no
                                                                   fast pulse
``capture_pix``   test_occ_pix alone                               two clk_pix pulses, none in clk_bond
``capture_bond``  test_occ_bond alone                              two clk_bond pulses, none in clk_pix
``capture_both``  both selects                                     two pulses in each domain
``capture_pclk``  both selects low, 1 to 3 scan_clk pulses with    no pulse in either fast domain
                  test_se low
``select_latest`` random selects, both inverted every fourth       two pulses where set, none where cleared
                  pattern, changed at 4.0 ns exactly one period
                  before the pulse in which test_se falls
``resets_low``    rst_n low in shift and capture; every third      the same counts, and the domain resets
                  pattern releases it as test_se falls and         follow rst_n
                  asserts it again as test_se rises
================= ================================================ ===========================================

Each case other than ``func`` also fails when test_se did not change at both
moments. ``shift``, ``select_latest`` and ``resets_low`` fail unless each
domain was both selected and unselected, and ``resets_low`` unless the reset
was low in at least half of its captures.

The broken controllers of tests/cases are patches to a copy of the RTL. The
target runs every case on seeds 1 to 4 for each of them and fails unless at
least one case ends with its own FAIL line. A patch that does not apply, a
crash or a time-out counts as not caught. A patch whose preamble reads "fails
at clk_pix periods under N ns" is broken only at the shorter periods. At N ns
or more it must pass every case instead. The mixed cases below are the four
with random selects: ``func``, ``shift``, ``select_latest`` and ``resets_low``.

===================================== ============================================ =====================================
broken controller                     fault                                        failed cases and first error
===================================== ============================================ =====================================
``clock_controller_one_pulse``        fast gate open for the first capture edge    all but ``capture_pclk``: one pulse
                                      only
``clock_controller_pulse_gap``        second pulse one fast cycle late             all but ``capture_pclk``: pulses two
                                                                                   cycles apart
``clock_controller_test_se_direct``   the fast synchronizer takes test_se, not     ``capture_pix``, ``capture_both`` and
                                      the scan gate enable                         the mixed cases: with test_se at the
                                                                                   edge both clk_pix pulses fall inside
                                                                                   the last shift pulse, so none is seen
``clock_controller_no_select``        capture ignores test_occ                     all but ``capture_both``: two pulses
                                                                                   in an unselected domain
``clock_controller_scan_and``         scan_clk gated by an AND with test_se        all eight: runts and short high
                                                                                   phases where test_se changes in the
                                                                                   high phase
``clock_controller_slow_start``       capture starts three fast cycles late        ``capture_bond``, ``capture_both``
                                                                                   and the mixed cases: clk_bond pulses
                                                                                   end up to 17.0 ns after the closing
                                                                                   edge
``clock_controller_reset_no_bypass``  domain reset kept on its release stages in   ``resets_low`` only: reset high with
                                      test mode                                    rst_n high
``clock_controller_late_enable``      fast gate an AND whose enable a falling-edge all eight at 833.333 ps: high phases
                                      flop sets 0.44 ns after the edge; fails at   of 0.394 and 0.023 ns in clk_pix;
                                      clk_pix periods under 0.88 ns                none at 941.176 ps
===================================== ============================================ =====================================

With the bench of commit bc5584b, ``make controller-sim`` passed all eight
cases on seeds 1 to 8, and each broken controller failed the cases listed, in
14 s of wall time. The simulation checks function only: the delays of the
gates and the settling times of the test inputs are left to the timing
sign-off.

clk_pix period
--------------

Releases 1.0 and 1.1 run clk_pix at 941.176 ps (1,062.5 MHz). A second grade
of release 1.1 runs it at 833.333 ps (1,200 MHz), with clk_bond, pclk and
scan_clk unchanged. Each of the four benches above reads the clk_pix period
at run time (``+pix_period_ns``), and the make variable ``PIX_PERIOD_NS``
passes it to ``controller-sim``, ``controller-netlist-sim``,
``controller-netlist-self-test``, ``scan-shift-sim`` and ``reset-x-sim``. Its
default, 0.941176, is the period of releases 1.0 and 1.1, which run exactly as
before. The 1,200 MHz grade runs with ``PIX_PERIOD_NS=0.833333``. Each run
script prints the period in its first line and fails unless the bench reports
that it ran at that period. A value that is not a positive number stops the
script before simulation.

What follows the period:

* the controller monitor's shortest clk_pix phase, half the period (470.6 ps,
  or 416.7 ps at the grade),
* the edge counts of the func windows, at least one edge fewer than the
  window's whole periods. In the controller simulation that is 41 clk_pix
  edges in 40 ns at 941 ps and 47 at 833 ps, where 19 had been asked of both
  clocks. In the netlist bench it is 105 and 119 in 100 ns, where 100 had
  been asked (clk_bond and pclk keep 49 and 9),
* the start phase of clk_pix in the controller simulation, drawn within one
  period.

The 16 ns capture window stays, because clk_bond sets it. Its last capture
pulse can end 5.5 clk_bond periods (11 ns) after the closing edge, and that of
clk_pix 5.5 clk_pix periods (4.6 ns at 833 ps). The input window of the test
protocol and the scan_clk timing do not depend on clk_pix. Note that the
controller, scan shift and reset benches resolve time to 1 ps, so the
simulated clk_pix period is 942 ps or 834 ps. The monitor's 0.5 ps tolerance
covers that rounding. The netlist bench resolves 1 fs.

``clock_controller_late_enable`` was added because no other broken controller
fails the half-period check of a fast pulse at either period
(``clock_controller_scan_and`` only cuts scan_clk pulses). Its enable fits in
the low phase at 941 ps, so it passes there, and at 833 ps it cuts clk_pix
pulses to 0.394 and 0.023 ns.

We ran every target at both periods with four simulator threads, with the
benches of the change that added this section, on top of commit 6694dcb. The
netlists were release 1.0's routed netlist (route07) and release 1.1's (the
ECO's, with its list of new cells as ``FLOP_LIST``), each with the chain list
beside it.

================================ =========== ========================================= =========================================
target                           design      0.941176 ns                               0.833333 ns
================================ =========== ========================================= =========================================
``controller-sim``               RTL         all eight cases pass on seeds 1 to 8;     all eight cases pass; all eight broken
                                             seven broken controllers fail, and        controllers fail (13 s)
                                             ``late_enable`` passes, as due (13 s)
``controller-netlist-sim``       release 1.0 six cases pass, 4,552,809 flop edges      six cases pass, 5,007,219 flop edges
                                 release 1.1 six cases pass, 4,592,029 flop edges,     six cases pass, 5,050,509 flop edges,
                                             74 flops listed                           74 flops listed
``controller-netlist-self-test`` release 1.0 clean netlist passes; the moved flop      the same
                                             fails ``shift`` and the four captures
                                 release 1.1 the same, the moved flop listed           the same
``scan-shift-sim``               release 1.0 16 chains, 7,987,239 flop states, no      the same
                                             mismatch
                                 release 1.1 16 chains, 8,120,863 flop states, no      the same
                                             mismatch
``reset-x-sim``                  both, and   none unknown in 4,353 clk_pix and 410     none unknown in 4,916 clk_pix and 410
                                 the RTL     pclk samples                              pclk samples
================================ =========== ========================================= =========================================

At 0.941176 ns the figures given in the sections above recur, and the 64 logs of
the controller simulation's clean runs equal those of the bench before the
change, line for line, but for the new period line.

Each new check was seen to fail on an input broken on purpose, which is not
kept:

* A copy of each bench that reads a misspelled plusarg ran at 0.941176 ns
  when 0.833333 was asked, and each of the four scripts failed.
* A copy of each controller bench with clk_pix running at half its stated
  frequency failed ``func`` at both periods. The controller simulation saw
  22 edges in 40 ns where 41 were due, and the netlist bench 54 in 100 ns
  where 105 were due.
* At ``PIX_PERIOD_NS=0.999988`` the netlist bench stopped at the first clk_pix
  rise, 0.8 ns, which lies on the other clocks' grid.
* ``clock_controller_one_pulse`` with the line "fails at clk_pix periods under
  0.88 ns" added failed the self-test at 0.941176 ns.

The simulations check function only, at either period. The settling budgets
of the test inputs, which the test protocol derives from the clk_pix period,
are left to the timing sign-off of each grade.

Faults
------

The sign-off configuration lists three faults of our own, under FAULTS. The
sign-off command plants each one in a copy of the project and its build. The
check named must pass on a clean copy and fail on the faulted one, printing
the given text.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - fault
     - planted
     - check
     - printed on failure
   * - ``controller_one_pulse``
     - ``clock_controller_one_pulse.patch`` on the RTL
     - ``make controller-sim``
     - ``got 1 fast pulses with test_occ 1``
   * - ``controller_test_se_direct``
     - ``clock_controller_test_se_direct.patch`` on the RTL
     - ``make controller-sim``
     - ``capture_pix: pattern 0 capture: domain 0 got 0 fast pulses with test_occ 1``
   * - ``scan_chain_loop``
     - ``tests/cases/scan_chain_swap.py`` exchanges the scan inputs of flops
       100 and 300 of chain 0 in the copied routed netlist, which leaves a
       chain of 388 and a loop of 200
     - ``make scan-shift-sim NETLIST=build/flow/final/readout_slice.v``
     - ``SCAN SHIFT FAIL``

The chain fault needs the routed netlist and its chain list. The script edits
the netlist in place, so it refuses one whose real path lies outside the
folder it runs in, which keeps it off a build that is reached through a link.

We ran the faults alone with four jobs at commit 9787192, against the routed
build then in build/ (a layout run after route04, not a recorded run). All
three were caught in 55 s. On the clean copies the controller simulation
passed every case and the scan shift simulation passed all 16 chains. On the
faulted netlist it reported 298 mismatches at test_so and 304,261 at the flops
of chain 0.

Equivalence with the RTL
------------------------

The equivalence step of ``make flow`` proves the placed netlist, with its scan flops, chains and
repair buffers, equal to the RTL, and ``make ci`` runs it. test_se is held low
and test_so is taken off both designs, since the RTL ties it low. Registers
are not paired by name. Every output and every macro pin is compared, and each
power-up state of the netlist must act as some state of the RTL. Glitches on
clocks and resets and the clock crossings are not judged here. The inner
stages of synthesis guide the search, and a separate proof checker replays the
proof before the target passes. Any other answer fails the target, an
undecided one included.

The sign-off command's RTL check pairs the registers of the synthesized
netlist with the RTL by name. In route03 and route04 it left three of its
compare points, ``u_defect_walker.event_parity[3:1]``, to 20,000 random cycles
instead of a proof. These are bits 1 to 3 of the number of parity errors in
the beat that the walker takes. In our check they are free registers inside
the walker, so they are not compare points of their own, but the proof covers
them. They reach the ports only through PARITY_COUNT and the parity bit of
STATUS, and a value that differed from the RTL's would show at apb_prdata. A
netlist in which bit 2 takes the next value of bit 3 fails the target.

We tried to prove the three bits as compare points of their own. The jobs ran
on the placed netlist of route04 with four threads, under a budget of 1,500 s.
For the two walker jobs we synthesized the walker by itself with the flow's
settings and a budget of 600 s. The fault was put into a copy of the placed
netlist.

========================================= ======= ==============================================
job                                       wall    outcome
========================================= ======= ==============================================
as in ``make flow``                       12.5 s  proved, 3,061 compare points, 231 outputs and
                                                  2,818 macro pins among them
the same without the synthesis stages     809 s   no answer, no relation found between the
                                                  registers
registers paired by name                  110 s   no answer, 17 RTL register bits without a
                                                  partner: bit 230 of the FIFO's read data
                                                  and of the walker's two output beats, which
                                                  synthesis removes as unread, and 14 others
                                                  (``table_rdata[0]`` and ``[25]`` of the
                                                  walker among them)
registers paired, complements allowed     2 s     refused, since every clock must then come
                                                  from one input through buffers and gates,
                                                  and the test clock selects are multiplexers
                                                  (also with test_mode held low)
walker alone, registers free              2.0 s   proved, with ``event_parity[4:0]`` among its
                                                  294 outputs (1.3 s without the stages)
walker alone, registers paired            4 s     no answer, ``beat[0]`` differs between paired
                                                  registers
bit 2 fed with the next value of bit 3    830 s   no answer, so the target fails. With registers
                                                  paired by name 616 points differ, apb_prdata
                                                  among them
========================================= ======= ==============================================

Nothing in the equivalence check turns the sign-off note into a proof, so
the note stays. A proof register by register is not available on the placed
netlist, because synthesis removes unread register bits and the test clock
selects keep the check from pairing complements. The walker synthesized alone
proves with the three bits at its outputs, but that netlist is not the one
placed, so ``make flow`` does not run it. No job ran into its budget, and
the proof of the placed netlist needs no larger one, so larger budgets and
deeper searches were not tried.

Release 1.1 ECO
---------------

Release 1.1 adds CORRECTED_COUNT on release 1.0's routed layout. Release 1.0's
RTL, model and bench stay as they are, and eco/ holds the changes as patches,
which ``make eco-source`` applies to a copy in build/eco/source. The ECO's
design description (eco/design.json) names that copy, so sign-off's design,
bench, gate-level, coverage and mutant checks of the ECO's configuration run
on the patched RTL, and CI runs ``make eco-check-function`` beside release
1.0's.

Bench
~~~~~

The reference model counts, for each expected raster beat, the lanes that the
median replaced: the pixel was flagged by the table or by a parity error, its
row's latched correction enable was set, and its word was received (not stale,
not of a lost row). The bench tells the model each beat as the port transfers
it. A frame start moves the running count into the held count, and every
other beat adds, saturating at 16,777,215. Every run reads CORRECTED_COUNT at
each quiet point, where the interface fixes its value, and workload and
dense_defects end with one more frame start, so that both frames' counts are
read exactly (69 and 81 in workload, 4,387 and 0 in dense_defects, whose
second frame's table only names row 1535).

The new run ``corrected_count`` covers the cases of the change:

====================================== =====================================================================
case                                   check
====================================== =====================================================================
new ID, write to 0x130                 ID 0x5244_0101; two writes, at reset and with 126 held, end without
                                       an error and change nothing
stale words and lost rows              a row closed short at beat 300 and a FIFO overflow that cuts row 5
                                       and loses rows 6 and 7, each with table entries; the count is exact
correction cleared between rows        CONTROL written at beat 400 of rows 1 and 2; exact
walker cleared in mid-frame            the count equals the entries kept plus the parity lanes, below the
                                       full table's prediction
read as the count changes              frames alternate 0x1555 and 0x2AAA; a read is swept across the update
                                       cycle by cycle and must read one frame or the other, never a mix
pixel reset in mid-frame               with a count held and one running; an access in the first pclk cycle
                                       after the release ends with apb_pslverr; then 0 until the first whole
                                       frame after the reset, then that frame exactly
saturation                             1,026 rows of parity-error codes, 16,777,216 pixels by the 1,024th;
                                       the register reads 16,777,215 and holds it in the next frame
====================================== =====================================================================

Each new check was seen to fail on a broken model run against the RTL: one that
counts stale words, one that wraps, one that ignores the correction enable and
one that keeps the held count across a reset. The twelve runs take 19.6 s of
simulation in sign-off's bench check (run eco04), within the 12 runs and 40 s
allowed.

Runs eco03 and eco04, with the patched RTL: lines 801 of 801 and branches 349 of 349 with
the extra benches (99.7% of branches from the main bench alone, the fill-tag
wrap again), mutants 30 of 30 and 20 of 20 caught, 2 proved equivalent and 1
set aside. The three mutants that fell in the new logic were caught. A second
draw (``--seed 2``) left one survivor in release 1.0's APB crossing
(``apb_registers.sv`` line 116), which the ECO does not change.

Netlist
~~~~~~~

====================================== =====================================================================
check                                  what it compares
====================================== =====================================================================
sign-off equiv                         the ECO's routed netlist against the whole patched RTL synthesized
                                       with release 1.0's script, register by register
``make eco-equivalence``               the ECO's routed netlist against the patched RTL, registers free;
                                       a proof that the equivalence checker's own checker replays
sign-off frozen                        release 1.0's ports, pins, pin order, outline and the place of every
                                       one of its cells
gatesim                                the twelve runs on the patched synthesis and on the ECO's netlist,
                                       from three random starts and all ones
``make scan-shift-sim``                every chain of the ECO's netlist, with the new flops in place
``make reset-x-sim``                   the three resets from an unknown state on the ECO's netlist
``make controller-netlist-sim``        every flop's clock edges in func, shift and the captures, the 74 new
                                       flops named, on the ECO's netlist
``make check-floorplan``               the ECO's routed layout: chains traced in the netlist and balanced,
                                       every scan flop's clock from its domain's gated root
====================================== =====================================================================

The clock source check of the floorplan check was seen to fail on release 1.0's
placed layout with one register flop moved onto the pixel controller's
free-running branch, and the netlist controller simulation on a copy of the
ECO's netlist with one new flop moved there.

Before the change, an equivalence run of release 1.0's routed netlist against
the patched RTL (the equivalence step of ``make flow``, run with the ECO's
sources) failed first at ``apb_prdata[0]``, the ID bit, with the 74 new
registers of the patched RTL without a partner. Its list of differing points
was not read further: the terms were written from the RTL change, and the
proof of the ECO's netlist against the patched RTL shows that they are exact.

Sign-off's own RTL check leaves 5 compare points of the ECO's netlist to random
cycles: ``u_defect_walker.event_parity[3:1]`` (release 1.0 left two of them), and
``u_transpose_correct.event_corrected[2:1]``, the middle bits of the new
16-lane bit count. The ECO's equivalence proof covers all five.

Release 1.2 grade
-----------------

The 1,200 MHz grade has release 1.1's RTL, model and bench, so its design
description (``design_1200.json``) names the same patched copy in
build/eco/source, with clk_pix at 0.833333 ns. Sign-off then runs the bench,
the gate-level runs, coverage and mutants at 833.3 ps, and the project's
simulations take ``PIX_PERIOD_NS=0.833333`` from ``make GRADE=1200``.

Bench and mutants
~~~~~~~~~~~~~~~~~

The twelve runs pass at 833.3 ps with the cycle goals of release 1.1 (1,024
cycles a row, a latency of 21 cycles), in 20.9 s of simulation. The first
function check of the grade caught 30 of 30 mutants but only 19 of 20 in
control logic. The survivor forces the load of one column's counted lanes
(``transpose_correct.sv`` line 490, ``output_advance_column[3]`` stuck at 1),
so a lane is counted again when the output waits while that column's pick
stage is empty. The same mutant is caught by ``random_ready`` at 941.2 ps. At
833.3 ps the FIFO runs further ahead of the bond side and that run's first
seed never meets the case.

The bench is release 1.1's and locked, so the better test is the same run
with a second seed, added to the grade's configuration as an extra bench.
``+test=random_ready +seed=2`` passes on the RTL and fails with the mutant
(CORRECTED_COUNT read 0x70 where 0x6F was due), and with it the grade catches
20 of 20. At a release sign-off counts the main bench alone, which catches 19
of 20 (95%, the bar is 70%). Lines and branches are 100% with the extra
benches and 100% and 99.7% from the main bench alone (run grade04).

Netlist
~~~~~~~

============================== =====================================================================
check                          on the grade's routed netlist, run grade04
============================== =====================================================================
sign-off equiv and rtl         against the grade's synthesis and the patched RTL; 6 compare points
                               rest on random cycles (``event_parity[3:1]`` and
                               ``event_corrected[3:1]``)
equivalence step of the grade  the routed netlist against the patched RTL, registers free: a proof
                               that the equivalence checker's own checker replays, which covers the
                               six points above
gatesim                        the twelve runs at 833.3 ps on the grade's synthesis and routed
                               netlist, from three random starts and all ones
``scan-shift-sim``             every chain of the grade's netlist at 833.3 ps
``reset-x-sim``                the three resets from an unknown state, netlist and RTL, at 833.3 ps
``controller-netlist-sim``     every flop's clock edges in func, shift and the captures at 833.3 ps,
                               half periods judged against 416.7 ps, and its self-test
``controller-sim``             both controllers' RTL at 833.3 ps with the broken controllers
============================== =====================================================================

Release 1.3
-----------

Release 1.3 has release 1.1's model and bench, locked, and its own RTL: the
copy of release 1.1's patched RTL with ``lp/rtl.patch`` in build/lp/source,
which ``lp/design.json`` names, with clk_pix at 941.2 ps. Sign-off runs the
bench, the gate-level runs, coverage and mutants on it, and the project's
simulations take it from ``make GRADE=lp``. Release 1.3 is judged against
release 1.1 by the locked bench and by the checks below; no equivalence of its
netlist with release 1.1's RTL is claimed, since the gates change the
registers' clocks.

Register gates
~~~~~~~~~~~~~~

``tests/register_gates_check.sv`` binds into each gated register group a copy
of that group loaded as release 1.1 loads it, on the ungated clock, and
compares the two in every cycle after reset: the six transpose window slot
groups (line and partner words), the walker's access registers and the pixel
side's request fields. A gate that stays closed in a cycle where release
1.1's register would take a new value leaves the group differing from its
copy, and the checker stops the run. ``make lp-gate-check`` runs it over six
runs of the bench (workload, random_ready, dense_defects, rows, resets,
test_modes), and release 1.3's configuration runs the same as an extra bench.
A copy of the RTL in which slot 0's line gate takes the next slot's load
(``tests/cases/slot_gate_wrong_enable.patch``) fails it, as a listed fault.

The two register-gated modules that hold no macro, ``pixel_registers`` and
``transpose_correct`` (at READ_WINDOW 3), are also proved equal to release
1.1's RTL of each module, each gate taken as the enable it stands for, with
the new ``test_enable`` input held at 0 (``make GRADE=lp
lp-module-equivalence``, in CI). Both are equivalent, and the same proof on a
copy with the wrong slot gate above finds them different (its self-test). The
walker cannot be proved so, because its table macros' clock pins see the
gated clock.

The macro gates are enabled by the macro's own access (bank ``ce``, table
enable, FIFO read and write enables), so the macro sees an edge in every cycle
in which it acts, and no checker is written for them; the bench's reads and
writes through every macro cover them.

Netlist
~~~~~~~

=============================== ======================================================================
check                           on release 1.3's routed netlist
=============================== ======================================================================
equivalence step                the routed netlist against the patched RTL with ``test_se`` at 0:
                                EQUIVALENT, the checker replaying the certificate (runs lp04
                                and lp08)
gatesim                         the twelve runs on the synthesized and the routed netlist, from three
                                random starts and all ones; every time-out doubled, since the
                                routed netlist runs corrected_count for about 20 minutes
``scan-shift-sim``              every chain, with each RTL gate's functional enable held at 0, so
                                that only its test enable opens it; a copy of the netlist with one
                                gate's test enable tied low fails it (fault gate_test_enable_low)
``controller-netlist-sim``      the capture pulses counted at each gate's clock pin and at the flops
                                behind it: each gated flop takes at most the two pulses of its
                                domain's capture and none outside it; and the two controllers'
                                join inputs that the test-mode constraints hold, scan gate output
                                low around the capture pulses, fast gate output low in shift
``reset-x-sim``                 the three resets from an unknown state, netlist and RTL
``path-classes``                the gates' enables in every mode and their test enables in both
                                test modes, each test enable timed from ``test_se`` and, in capture,
                                within the 7,823.5 ps bound; its self-test drops the bound and
                                sees the test enables timed at the clocks' edge relation
``clock-pairs``                 each mode's endpoints by launch and capture clock, bounded or by the
                                clock relation, on the placed layout (a report, with no pass or fail
                                of its own)
=============================== ======================================================================

The shift simulation forces each gate's functional enable inside the kit's
cell model (its ``delayed_ENA``), so it rests on that model's internal name.

Release 1.4
-----------

Release 1.4 has release 1.1's model and bench, locked, and its own RTL: the
copy of release 1.3's patched RTL with the patches of spare/ in
build/spare/source, which ``spare/design.json`` names. ``spare/rtl.patch``
adds the revision code wrapper, 16 tie cells that drive the ID's low byte;
six more mend faults of release 1.4's RTL (below), and ``spare/tb.patch``
and ``spare/model.patch`` add runs to the bench's copy and the changed rules
to the model's. The ID reads
0x5244_0101 as in release 1.3, and every other register reads as release
1.3's. Sign-off runs the bench, the gate-level runs, coverage and mutants on
this copy, with release 1.3's extra benches (the register gate checkers among
them), and the project's simulations take it from ``make GRADE=spare``. The
spare cells are not in the RTL: the flow places them after the floorplan, so
every check of the netlist must take cells that are in no chain and drive
nothing.

Faults mended before the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each test failed on release 1.4 before its mend and passes on run sp06's RTL
(design review, rows F1 to F9; run records sp03 to sp06).

=============================== ======================================================================
test                            what it drives and checks
=============================== ======================================================================
``frame_start_lost``            frames X, A, B and C with ``raster_ready`` low until C's frame start,
(extra bench)                   so that the starts of B and C are dropped; the whole raster stream
                                against the model, which carries a dropped start to the next beat
                                kept, and the counters. The beats within 20 of each overflow edge
                                are zeros that the model takes as maybe lost
``short_row_backlog``           a dead line that a 600-beat row leaves behind (SKIP_COUNT 512,
(extra bench)                   DROP_COUNT 0, STALE_COUNT 424), backlogs of 9, 10, 75 and 76
                                entries that end just before entries of the next row's first beats,
                                and the longest backlog without a dropped beat (2,046 entries);
                                tests/walker_hold_check.sv holds each beat's wait for the walker to
                                78 cycles and one more for every two double-bit entries that the
                                seek examined or the walk skipped past its first eight, and fails
                                an entry examined twice in one hold. Until a rewind it also fails
                                a double-bit entry that a probe examined and that the walk pops or
                                a later seek examines again
``seek_double_bit``             the same dead line with entries 262, 396 and 466 stored with a
(extra bench)                   double-bit error, then with the pairs 262, 263 and 392, 393, at
                                probes' places while the step doubles and while it halves:
                                DROP_COUNT 0, SKIP_COUNT 512, uncorrectable_entry clear. Then a
                                double-bit entry just past backlogs of 9, 22, 75 and 134 entries,
                                which the walk meets: SKIP_COUNT the backlog's size,
                                uncorrectable_entry set, the next beat's flags against the model.
                                With the walker hold check
``seek_double_bit_run``         runs of double-bit entries from a held beat's own entry: 49, 83 and
(extra bench)                   95 entries at beats 153 on of a 512-entry table, and entries 39 to
                                99 of a 120-entry table (SKIP_COUNT 0, uncorrectable_entry set).
                                The dead line with its last 21 or 48 entries double-bit (SKIP_COUNT
                                491 or 464, uncorrectable_entry set), and with entries 100 to 219
                                double-bit (SKIP_COUNT 512, uncorrectable_entry clear). DROP_COUNT 0
                                and the raster stream against the model in each, with the walker
                                hold check
``seek_run_ahead``              row 0 sent as one beat, so that row 1's first beat is held behind
(extra bench)                   up to 2,046 entries, with runs of double-bit entries among row 1's
                                first entries: the fault's case (70 entries after 2 beats), runs of
                                64, 78 and 96 after 0 to 3 beats, runs that the walk meets with 58
                                entries ahead of the part a probe read, and two runs kept by one
                                seek, up to one entry apart. Then row 1 as a short row of one beat
                                and row 2, whose seek passes, stops below, between or past the
                                kept runs, or keeps a new run in front of them. Last, an odd kept
                                run whose entry in front the walk skips as the first of a pair, and
                                two kept runs one entry apart, in either table, before a later
                                seek. DROP_COUNT 0, the raster stream against the model, exact
                                SKIP_COUNT and uncorrectable_entry in all 30 cases, with the walker
                                hold check
``bond_reset_rewind``           frame Y's start dropped by the full FIFO and carried to a later
(extra bench)                   beat, for which the walker rewinds and which it holds, then a bond
                                reset of 30 ns that takes it out of the FIFO, and frame Z against
                                the model. Z waits about 710 clk_bond cycles more than the 20 idle
                                ones, for the rows ahead of it to leave, so that none of its beats
                                is dropped
``power-up-sim``                24 random two-state starts of the RTL with the resets and test_mode
                                low before the clocks start: ``raster_valid`` low, the bond
                                receiver in its reset state and every fast edge at its domain's
                                root from the first edge
tests/fifo_reset_check.sv       bound into the FIFO and the bond receiver: ``full``, the write
(extra bench, ``fifo_reset``    enable and the bond receiver's drop terms change only at a clk_bond
and ``resets``)                 edge, with the pixel reset asserted at 0.1 to 1.9 ns after an edge
                                while drops are pending
``reset-paths``                 the reset paths of the synthesized netlist (specification, Reset
                                synchronizers); its self-test plants the old ``full``
path classes                    the class of the test-mode resets into scan_clk must have a hold
                                path in shift and capture; the self-test reads a copy of the
                                constraints that cuts it
=============================== ======================================================================

The walker hold check binds into the RTL's ``defect_walker``, which the
sign-off command's mutant runs do not build, so there it checks nothing. A
seek that is right but slow must therefore show at the ports, where the
FIFO drops beats: the last case of ``seek_double_bit`` puts double-bit
entries where only a seek that keeps doubling reads them, and the cases of
``seek_double_bit_run`` hold beats close to the FIFO's window. A seek that
reads one entry a cycle passes the ports in the case with the dead line's
last 48 entries double-bit, and only the hold check fails it there (108
cycles against a limit of 102). Likewise a walker that drops its kept runs
at the next seek passes every case of ``seek_run_ahead`` at the ports,
since reading a run again drops no beat there, and only the hold check
fails it. In run sp06 the main bench alone caught 28 of 30 and 17 of 20
drawn mutants, which passes the release bars. Each one that it let through
lies in the kept-run logic, which only ``seek_run_ahead`` runs, and with the
extra benches every drawn mutant was caught (30 of 30 and 20 of 20).

Spare cells and revision code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ======================================================================
check                           what it shows, and its failing case
=============================== ======================================================================
``spare-cells``                 each cluster on the routed layout with its place, its 17 cells, its
                                ties, its flops' clock and the distance to the farthest register
                                that it serves (70 clusters, every register within 22.7 µm in run
                                sp06); its self-test leaves one spare input open on a copy and
                                sees ``FAIL: input spare_... is open``
``spare-checks-self-test``      three broken copies, each failing the check that must catch it: a
                                spare flop stitched into a chain (the floorplan check), one clocked
                                from its own tie (the clock report: no clock of the mode) and one
                                on the clk_pix root ahead of the tree (the clock report: 66.7 ps,
                                outside the window)
``revision-ties-self-test``     the floorplan hook, which stops unless the synthesized netlist keeps
                                the 16 ties and eight bit nets (FLW-0932 lists them), on a copy
                                without the spare tie of bit 3: it stops with FLW-0933
floorplan check                 no spare flop in a scan chain, every chain whole
clock report                    the spare flops listed apart against their domain's window, and
                                counted in each domain's mean and skew
``power-parts``                 the spare flops' clock pins in the cells' dynamic power (0.167 mW of
                                12.997 mW in run sp06, within 13.60 mW)
=============================== ======================================================================

Netlist
~~~~~~~

=============================== ======================================================================
check                           on release 1.4's routed netlist
=============================== ======================================================================
equivalence step                the routed netlist against the patched RTL with ``test_se`` at 0,
                                the spares' open outputs reaching nothing: EQUIVALENT (runs sp01, sp03,
                                sp04, sp05)
gatesim                         the twelve runs on the synthesized and the routed netlist, 24 of 24
                                (runs sp01, sp03, sp04, sp05)
``scan-shift-sim``              every chain, each RTL gate's functional enable held at 0, with the
                                bond, raster_ready and APB inputs changing at random times
                                throughout shift, some at scan_clk's rising edge, so that every bit
                                toggles in every scan_clk cycle (8,516 changes, every bit toggled in
                                1,205 of 1,205 cycles, run sp01). This stands for the hold checks
                                that the shift constraints cut on those inputs. A copy with one
                                chain flop's scan enable tied low fails it (fault scan_enable_low)
``controller-netlist-sim``      as for release 1.3, each spare flop counted in the domain of its
                                clock root
``reset-x-sim``                 the three resets from an unknown state, netlist and RTL
``clock-pairs``                 each mode's endpoints by launch and capture clock against release
                                1.3 (a report): func and capture pair for pair as release 1.3's, in
                                shift 442 endpoints from and to the functional ports bounded with
                                their hold checks cut (run record sp01); from run sp03 on the resets keep their hold
                                checks into the domains on scan_clk
``hold-buffers``                the route stage's pass by group, before and after, in every mode at
                                both corners, with the count under the margin (13 buffers in run
                                sp01, 15 in run sp03, 3 in run sp04, 31 in run sp05), and its two self-tests
``hold-cells``                  every hold cell of the layout by the register, macro or port that it
                                serves, with area, power and stage (a report)
``spare-trial``                 the metal-only trial, judged by sign-off's frozen check with
                                ``base_layers``, its routing, slack and electrical checks and the
                                clock report; its function is not simulated
=============================== ======================================================================

The hold pass of release 1.3 was replayed from its state before the pass
(``make GRADE=lp hold-replay``, run record sp02): only 35 endpoints, all
memory macro inputs at the fast corner, were under its margin. With the
constraints' derates it added 1,592 buffers, without them 38, and with the
option that pads only the endpoints under the margin 38.
