Readout slice specification
===========================

The readout slice takes the hybrid-bond stream of one 4,096-column half of the
8,192 × 6,144 pixel array and sends it to the ISP as raster lines. Two slices
sit on the logic die of the stacked sensor. Each slice buffers one cluster row,
flags the pixels that the defect table or the bond parity marks as bad, and
replaces every flagged pixel by the median of its three same-color neighbors in
its 4×4 Bayer cluster. The block is implemented flat in ASAP7 at 1,062.5 MHz
(SS, 0.63 V, 100 C), with one top module ``readout_slice`` and one sign-off level
of the same name.

Ports, registers and the exact outcome of colliding requests are given in the
Readout slice interface. This document covers the function, the units,
memories, clocks, floorplan, power and the budgets that follow from them.

Pixel geometry
--------------

Each 4×4 Bayer cluster on the pixel die has its own ADC. A cluster row is four
pixel lines of 4,096 columns, 1,024 clusters, 16,384 pixels. A pixel at column
``x`` and line ``y`` belongs to cluster ``c = x / 4`` of cluster row ``y / 4``,
at pixel index ``{cy, cx} = {y[1:0], x[1:0]}``. Clusters are grouped 16 at a
time into 64 groups, ``g = c / 16``, lane ``k = c % 16``.

One bond beat carries one 12-bit code from each of the 16 clusters of one
group, all at the same pixel index. Beat ``n`` of a row (0 to 1,023) carries
pixel index ``n / 64`` and group ``n % 64``, so a row arrives index by index.

The pattern is plain Bayer, so same-color pixels are two lines and two columns
apart. The three same-color neighbors of a pixel inside its cluster are at
``(cy, cx ^ 2)``, ``(cy ^ 2, cx)`` and ``(cy ^ 2, cx ^ 2)``.

Rates
-----

=========================================== ===================================
figure                                      value
=========================================== ===================================
cluster rows per frame                      1,536
row period at 240 frames/s                  2.713 µs
bond time per row at 500 MHz                2.048 µs, 75% of the row period
raster time per row at 1,062.5 MHz          1,024 cycles, 0.964 µs
raster time per row, READ_WINDOW = 1        about 1,536 cycles (misses the goal)
last beat to first raster pixel             at most 32 clk_pix cycles, ready high
=========================================== ===================================

A bond beat arrives every 2.125 clk_pix cycles on average, so the pixel side
has 2.125 cycles per beat of which the walker needs one. The output needs 16
pixels per clk_pix cycle to drain a row in 1,024 cycles, so the read side must
run without a bubble between 64-pixel groups, lines and rows.

Units and data flow
-------------------

Each unit is one module in one file. SRAMs, clock gates, synchronizers and the
clock controllers' cells sit behind wrappers.

Bond receiver (clk_bond)
~~~~~~~~~~~~~~~~~~~~~~~~

The bond bus is registered at the north edge with no logic ahead of the
registers. One cycle later each code's even parity is checked (the 13 bits of a
code and its parity bit have an even number of ones), the beat is numbered and
an entry is written into the crossing FIFO.

* ``bond_row_start`` on a valid beat makes that beat number 0 of a new row and
  increments the row number.
* ``bond_frame_start`` on a valid beat makes it beat 0 of row 0 of a new frame
  and toggles the frame bit. It implies a row start.
* A frame start whose beat the full FIFO drops stays pending, as the drop
  count and the long-row mark do, and the next entry written carries the
  frame start marker, whatever its row and beat (release 1.4). Beats that the
  receiver discards leave it pending. A reset of the bond domain clears it,
  and so does the FIFO's write reset, so that after a pixel reset the pixel
  side waits for the next frame start and sends that frame whole. In releases 1.0 to 1.3 the marker is lost with its beat, so two lost
  frame starts leave the frame bit as it was.
* Other valid beats count up. A beat past 1,023 (a long row) is dropped and
  counted, and the next entry written carries the long-row mark.
* After a reset of the bond domain, every beat is dropped and counted until a
  beat with ``bond_frame_start``. The row numbers of a frame are only known from
  its start.

An entry holds the 16 codes, 16 parity-error flags, the beat number (10 bits),
the cluster row number (11 bits), the frame toggle, the two markers, the number
of beats dropped ahead of it (16 bits, saturating at 65,535) and the long-row mark,
249 bits of the FIFO's 256. Every entry carries its own place in the frame, so a
dropped beat never shifts the rest of the row or frame.

Crossing FIFO (clk_bond to clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeregfile_64x64`` side by side make one 64 × 256 FIFO with Gray
pointers and two-flop synchronizers. A full FIFO drops the beat and the bond
receiver counts it. The read side presents its head entry with a valid flag and
pops on request. A reset of either domain resets both pointers: each side's
reset is taken into the other domain by its own reset synchronizer. The write
side's reset asserts at once, on either reset, and in release 1.4 ``full`` and
the macros' write enable take it from a register on clk_bond, so that it
reaches the bond receiver's drop count and long-row mark, which only the bond
domain's reset clears, and the macros' write enables only at a clk_bond edge.
In releases 1.0 to 1.3 it reaches them directly, and a pixel reset that
asserts in their setup window can corrupt the drops that the next entry
carries.

Defect walker (clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~

Two ``fakeram7_2048x39`` tables hold up to 4,096 defect entries in scan order.
Entry ``k`` sits in table ``k % 2`` at address ``k / 2`` as 32 data bits and 7
check bits of a Hsiao (39,32) SEC-DED code. An entry names one half beat and
the defective pixels in it:

============ ====================================================================
bits         content
============ ====================================================================
31:30        zero
29:8         key: {cluster row[10:0], pixel index[3:0], group[5:0], half}
7:0          lane mask: bit j flags lane 8 × half + j
============ ====================================================================

The key is a rewiring of the pixel position: cluster row ``y[12:2]``, pixel
index ``{y[1:0], x[1:0]}``, group ``x[11:6]``, half ``x[5]``, lane within the
half ``x[4:2]``. Keys in the table are strictly increasing, which is arrival
order, and the register interface refuses a write whose key is not above the
previous one. A beat has at most two entries; they are consecutive and so lie in
different tables. A dead line takes 512 entries.

Both tables are read ahead every cycle into a short queue of decoded,
corrected entries. Each cycle the walker compares the two head entries with the
two half-beat keys of the FIFO's head entry and, in the same cycle, flags the
matching lanes and advances the queue by zero, one or two:

* A head entry whose key equals a half-beat key of the beat flags its lanes.
* A head entry whose key is below the beat's first half-beat key is behind the
  stream: it is skipped and counted, and the beat is held in the FIFO for that
  cycle. Up to two entries are skipped a cycle, so the walker catches up at
  twice the beat rate after beats were dropped.
* An entry with a double-bit error is skipped and sets a sticky status bit; a
  single-bit error is corrected.
* Entries past the loaded count are never used.

Within a row that arrives whole the walker holds a beat only for entries with
a double-bit error, whatever the defect density. A beat that starts a frame rewinds the walker to entry 0: the
beat is held for the few cycles that the queue needs to refill.

Entries that the stream has passed by, those of dropped beats, of the missing
tail of a short row or of rows that never arrived, form a backlog behind the
next beat. In release 1.4 the first eight entries skipped behind one beat are
skipped linearly, two a cycle, as above. After them the walk goes on skipping
double-bit entries two a cycle, and an entry behind the beat without a
double-bit error makes the walker seek. It stops reading ahead and probes the
table instead:

* A probe reads both tables from its place on, two entries a cycle. It is
  decided by the first entry there that has no double-bit error, lies at or
  past the loaded count, or lies at the lowest place already known not to be
  behind. The decision comes three cycles after the probe's first read, and
  one cycle later for each further pair of entries that it reads.
* If the deciding entry has no double-bit error and its key is below the
  beat's first half-beat key, it and every entry in front of it are behind the
  beat, since keys are strictly increasing, whatever the stored bits of the
  entries between. Otherwise the probe's place is not behind.
* The step from the last entry proven behind starts at one and doubles until
  a probe is not behind. The gap up to the lowest place known not to be
  behind is then halved until it closes. A probe never reads past that place,
  so no entry decides or is passed by two probes behind one beat.
* The queues restart, as after a rewind, at the entry that decided the
  closing place. That is the first entry at or above the beat's key without a
  double-bit error, or the count, so a beat sees one seek at most.

Every entry up to the last one proven behind is counted in SKIP_COUNT and
skipped_entry, a double-bit one included, at up to three entries a cycle
after the seek. The double-bit entries between that entry and the restart are
skipped as the walk skips them, and set uncorrectable_entry alone. A probe's
read sets no status bit.

A probe that is not behind may read a run of double-bit entries above the
place where the seek closes, when a lower probe then closes it. The walker
keeps each such run, up to 12 at a time, and no walk or later seek reads it
again:

* Each table's read-ahead steps over a kept run, and so does the head, so the
  entry after the run follows the entry in front of it without a wait. The
  entry in front of the run leaves the queue alone in its cycle. Passing the
  run sets uncorrectable_entry alone, as the walk's skips of its entries
  would. Where two kept runs lie a few entries apart, the read-ahead waits at
  the second until the head has passed the first.
* A later seek's probe that lies at or past the nearest kept run is moved to
  the run's first entry and reads on from the entry after the run, a cycle
  later. A probe that reads up to the run goes on at the entry after it. The
  decision by that entry takes the run out of the list, since the seek then
  holds what is known of it, and the next kept run becomes the nearest. A
  seek therefore never passes a kept run unread, and the runs that it keeps
  lie below those still listed.

A rewind drops the kept runs.

Let B be the entries from the walker's place up to the first entry at or
above the beat's first half-beat key without a double-bit error, or up to the
count. Let D be the double-bit entries among the first 3 × B − 16 entries from
the walker's place, with the run of double-bit entries that directly follows
them, since the seek's doubling probes stay within those entries. A beat with B
from 9 to 4,096 is held for at most 12 + 6 × floor(log2(B − 7)) + floor(D /
2) clk_pix cycles, so a run of double-bit entries costs one cycle for every
two, as in the walk. With D = 0 that is 78 cycles (73.4 ns) at most.
The beats after the held one pay nothing for a run that the seek read, so
the backlog's runs cost only what this bound counts. A seek that meets runs
kept by an earlier one can take up to 4 cycles more for each, a moved probe
and the cycle that moves it, where the bound counts a run of L entries at
floor(L / 2) cycles, so the bound holds for kept runs of 8 entries or more.

A hold of at most 120 clk_pix cycles (112.9 ns) that begins with the FIFO
drained never makes it drop a beat with ``raster_ready`` high. The beat
reaches the walker within 4 clk_pix cycles of its write, and its pop reaches
the write side's full flag within 3 clk_bond cycles. So at most 62 beats are
in the FIFO before the flag sees room, and 64 fit. A backlog that
no dropped beat caused is therefore passed without a drop whenever its bound
is within 120 cycles, as with B = 4,096 and D up to 85. A short row that
leaves the 512 entries of a dead line behind holds the next row's first beat
for 60 cycles. In releases 1.0 to 1.3 every entry is skipped linearly, so
that case holds the beat for 256 cycles and about 60 beats are dropped.
A beat starts a frame when it carries ``bond_frame_start`` or when its frame
bit differs from that of the beat before it, so a frame whose start beat was
lost is still walked from entry 0. A bond reset can empty the FIFO while the
walker holds a beat for which it has rewound. The next beat that starts a
frame then rewinds it again.

The walker is active only while enabled. Clearing the enable takes effect on the
next beat. Setting it takes effect at the next beat that starts a frame. The effective state
is a status bit, and table writes and reads are accepted only while it is clear.

A beat's flag for lane ``k`` is its parity error OR the walker's mask bit for
``k``.

Frame-slice banks (clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight ``fakeram7_256x256`` hold a double-buffered cluster row: ``bank[b][cx]``
for buffer ``b`` (0, 1) and column offset ``cx`` (0 to 3). A beat with pixel
index ``{cy, cx}`` and group ``g`` is written to ``bank[write buffer][cx]`` at
address ``cy × 64 + g``.

============ ====================================================================
bits         content
============ ====================================================================
207:0        16 pixels, lane k in bits 13k + 12 to 13k as {flag, code[11:0]}
223:208      fill tag of the row that wrote the word
255:224      zero
============ ====================================================================

Every row that opens in a buffer takes a new 16-bit fill tag from a counter that
counts 0 to 65,534 and wraps, so the value 65,535 is never a fill tag. When the
read side reads a word whose tag differs from its buffer's, the word was not
written in this row (its beat was lost): its 16 pixels are read as code 0 with
the flag set, and the word is counted as stale. A one-bit row parity would not
do here, because buffer 0 receives rows 10, 12, 14 and so on, which all have the
same low bit.

After a reset of the pixel domain, every word of all eight banks is written with
tag 65,535 (256 cycles, all banks at once) before the first entry is taken, so
no word from before the reset can match a later fill.

A row opens in the write buffer with its first entry. It closes on its beat
1,023 or on the first entry of another row (another row number or frame bit,
or a frame start), whichever comes first. A frame start begins a new frame
whatever its frame bit, which a bond reset can leave equal to the open row's. A row closed before beat 1,023 arrived is a short row.
On closing, the buffer records the row number, the frame bit, whether the row
was its frame's first received row, the fill tag and the correction enable at
that moment, so a change of the enable never splits a row. The buffers swap when
a row is closed and the read side has finished the other buffer; until then the
next row's entries wait in the FIFO.

Transpose and correction (clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side sends a full buffer as four raster lines, ``cy`` = 0 to 3, each of
256 output beats of 16 pixels. Output beat ``t`` of a line carries pixels
``x = 16t + j``, ``j`` = 0 to 15, on lane ``j``.

A 64-pixel group ``g`` of line ``cy`` needs one read of the four banks of the
read buffer at ``cy × 64 + g``, and one at ``(cy ^ 2) × 64 + g`` for the
same-color partner line. In the read cycle all 1,664 read bits pass the buffer
select into the group's window slot, with no logic after the slot's register
input but the load enable. READ_WINDOW slots (range 2 to 3, built with 3) are
fetched ahead, with no bubble between groups, lines or rows: a group takes four
output beats and two read cycles, so a window of two keeps the reads ahead. A
window of one would leave a gap for each refill, about 1,536 cycles a row.
We build with a window of 3, which leaves the read schedule one group of slack
where 2 leaves none. The requirements' estimate of about 50,000 cells predates
the RTL. At a window of 3, the top of its range, the block synthesizes to about
33,000 cells and places about 40,000 (39,758 in run route05), against 30,992
placed at 2 (run place04). About 40,000 placed cells is the planned size, and the
specification's size limit of 80,000 cells is twice that.

For each output pixel, its code and flag are taken from the slot with the codes
of its three neighbors. A flagged pixel becomes the median of the three
neighbor codes (whatever their flags) when the buffer's correction enable is
set. Every other pixel leaves unchanged. Stale words take part with code 0.

Lost rows. When a full buffer holds a row of the same frame as the previous row
sent, and its row number is more than one above it, the rows between are sent
first, each as four lines of code 0 with every word counted as stale. When it
holds the first received row of a new frame and that row is not row 0 (the
frame's first beats were lost), rows 0 up to it are sent first in the same way.
After a reset of the pixel domain, entries are discarded until a frame start,
so the first frame after a reset is sent whole. A frame whose last rows are lost
ends short, because the next frame's start is what the ISP follows.

Raster output (clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~

A two-entry skid buffer on valid/ready, so that ``raster_ready`` only drives
register enables and every output leaves a flop. Markers travel with the data:
``raster_frame_start`` with the first beat of a frame's first line,
``raster_line_start`` with beat 0 of each line and ``raster_line_end`` with beat
255.

Corrected count (clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds CORRECTED_COUNT, the number of pixels that the median replaced
in the last frame sent, so that firmware can compare it frame by frame with what
the loaded table and the parity errors predict. A latent fault in the walker,
the ECC, the flag path or the median select then shows as a shortfall. The
count cannot show a pixel that failed after the table was loaded, because such a
pixel is never flagged. Finding those needs another measurement.

The median stage cannot tell a pixel that the table names from one of a stale
word, since the pick stage reads both as code 0 with the flag set. The pick
stage therefore keeps the stale bit of each bank column's word beside the
picked pixels, and the median stage loads a mask of counted lanes into a
register beside ``pixel_data``. The count is taken as beats enter the output
buffer, where the ready is a flop (``~spare_valid``), so ``raster_ready`` never
reaches the count. The beat's count goes into an event register and is added to
the running count a cycle later, with a saturating add. The running count moves
into the held count at the next frame's first beat. The pipeline and its
registers are in Pixel pipeline details, Corrected count.

Registers and the APB crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side (pclk) holds only the interface, the ID register, the interrupt
enable and ``apb_irq``. Control, table count, table index and data, the ECC
injection masks, sticky status and counters live on the clk_pix side and are
reached through a four-phase request/acknowledge crossing, so a reset of either
domain alone never leaves two copies that disagree. The sticky status bits are
taken into pclk by two-flop synchronizers for the interrupt only. A reset of the
pixel domain sets the sticky status bit ``pixel_reset``. In release 1.4 the
request fields and the held response load on the start of an access without
the reset term, and only the request and the response flag take the reset, so
a reset of the APB domain that meets a clock edge cannot leave a request with
a mix of old and new fields.

Clock controllers and test clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``clock_controller`` at the root of each fast domain (clk_pix, clk_bond),
and a ``test_clock_select`` for pclk. See Clocks and modes.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

One ``reset_synchronizer`` for each domain's reset, asserting at once and
releasing after two clock edges. In test mode each is bypassed, so the reset
ports drive the domain resets directly. Datapath and control registers take a
synchronous reset from their domain's synchronizer, so every flop but the
synchronizers' and the controllers' has a scan twin in ASAP7.

Because each domain reset asserts asynchronously, it must reach a register
that it does not reset, or a macro pin, only through a register clocked in
that register's domain. ``make GRADE=spare reset-paths`` checks this on
release 1.4's synthesized netlist: for each synchronizer's output and each
reset port, every register and macro pin that it reaches through logic alone
must be held by it (the timer's constant propagation holds the D, or the
clear, at its reset value) or be a synchronizer's.

Memories
--------

================= ================= ===== ============== ===========================
use               macro             count size (µm)      clocks
================= ================= ===== ============== ===========================
crossing FIFO     fakeregfile_64x64 4     8.36 × 28.0    wclk clk_bond, rclk clk_pix
defect table      fakeram7_2048x39  2     20.33 × 166.6  clk_pix
frame-slice banks fakeram7_256x256  8     33.25 × 84.0   clk_pix
================= ================= ===== ============== ===========================

The macros take 30,054 µm². The kit's views are typical only, so sign-off
derates them by 10% and every figure that rests on them is an estimate. The FIFO
macro's shipped model does not match its LEF, so we write our own models of all
three macros with the LEF's pins (``macros/``). All macro pins are on the left
edge on M4. A bank's read pins are the bottom 37 µm of that edge, its write pins
the middle and its address and controls the top.

Clocks and modes
----------------

========= ========================== =========== ======================= ==========================
clock     source                     period      uncertainty setup/hold  insertion target
========= ========================== =========== ======================= ==========================
clk_pix   west port, logic-die PLL   0.941176 ns 28 / 10 ps              280 to 350 ps, mean near 320
clk_bond  north port, with bond bus  2.0 ns      60 / 10 ps              at most 350 ps
pclk      west port                  10 ns       300 / 10 ps             none
scan_clk  west port, tester          10 ns       300 / 10 ps             none
========= ========================== =========== ======================= ==========================

Skew is at most 80 ps in each domain. The clocks are asynchronous to each other.
Every SDC names its clocks as the ports above, in every mode.

========= ========= ======= ===============================================================
mode      test_mode test_se what runs
========= ========= ======= ===============================================================
func      0         0       clk_pix, clk_bond and pclk
shift     1         1       every domain on scan_clk through its controller or select
capture   1         0       the domain chosen by test_occ_pix or test_occ_bond gets two
                            clk_pix or clk_bond pulses; the pclk domain is captured by scan_clk
========= ========= ======= ===============================================================

A ``clock_controller`` gates the fast clock and scan_clk each with an ICG cell
and joins the two gated clocks in one OR gate. Each gate's enable comes from a
flop of the controller, so a mode's case analysis stops at that flop and never
holds an ICG enable at a constant (the timer then passes no edge through an
ASAP7 ICG).

* In func the fast gate is open, whatever the domain's reset. In release 1.4
  its enable flop is set asynchronously while test_mode is low, and the
  synchronizer that takes test_mode, the select and the scan gate enable is
  held clear, so the gate passes the first fast edge after power-up. In
  releases 1.0 to 1.3 the enable has no defined power-up state and is loaded
  one to three fast edges after the clock starts, so those first edges may
  not reach the domain.
* In shift only the scan_clk gate is open.
* In capture, when the domain is selected, a counter on the free-running fast
  clock opens the fast gate for exactly two cycles, once, after test_se falls.
  test_se high re-arms it. An unselected domain gets no pulse.
* In test mode the controller ignores the domain's reset, so a pattern that
  holds a reset low still gets exactly two pulses in capture and none in shift.

The controller's flops are not scanned and hang on an ungated branch that is
balanced into the insertion window like every other flop. Functional and
capture clocks take the same path from the port, so the window holds in both.
``test_clock_select`` is a multiplexer on test_mode: pclk in func, scan_clk in
test modes.

Insertion budget. The controller's cells are budgeted at 70 ps (LVT or SLVT),
and the tree below it is built in LVT or SLVT buffers on M5 and M6. Banks and
tables are clocked at 300 ± 15 ps and flops at 325 ± 20 ps. The 25 ps offset
helps the 50 ps hold of the macro inputs; one or two hold buffers per macro
input are still expected at FF. Both ranges lie inside 280 to 350 ps, and the
largest spread between any two sinks, 285 to 345 ps, is 60 ps, under the 80 ps
skew limit.

Port timing
-----------

================= ====== ========================================== =============================
interface         edge   ports                                      budget
================= ====== ========================================== =============================
bond              north  clk_bond, bond_valid, bond_code,           input 0.1 to 0.9 ns
                         bond_parity, bond_row_start,
                         bond_frame_start
raster            south  raster_valid, raster_data, markers; ready  output 0.42 ns, ready 0.47 ns
APB               west   pclk, apb_*                                4.0 ns each way
clocks and resets west   clk_pix, scan_clk, rst_pix_n, rst_bond_n,  resets asynchronous
                         rst_apb_n
test              west   test_mode, test_se, test_occ_pix,          4.0 ns each way
                         test_occ_bond, test_si, test_so
================= ====== ========================================== =============================

Port delays count from the mean clock arrival at the registers, with one
exception. clk_bond arrives with the bond bus from the pixel die, whose timing
generator launches data on the clock edge at the port and does not launch later
to match our tree. The bond inputs are therefore timed against the clk_bond
edge at its port: a beat may change 100 ps after the port edge, so with a tree
of 300 ps the input registers need about 200 ps of hold padding. Setup has
about 1 ns to spare for it. Every port has a driver of BUFx4_ASAP7_75t_R and
every output a 10 fF load.

Latency budget
--------------

From the clk_bond edge that samples a row's last beat to its first raster beat,
with ready high and the read side idle:

========================================= ===================
step                                      clk_pix cycles
========================================= ===================
entry built and written (2 clk_bond)      4.3
Gray pointer synchronizer                 3
FIFO read and head register               2
walker compare and bank write             3
row close and buffer swap                 2
bank read into the window slot            2
pixel pick and median                     2
skid buffer to the port                   1
margin                                    12.7
total                                     32
========================================= ===================

Floorplan
---------

The core is about 3:2 with the long edges north and south, sized at 53%
utilization from the first synthesis. The plan assumed about 8,000 µm² of
cells, (30,054 + 8,000) / 0.53 = 71,800 µm², about 330 × 220 µm. Synthesis gives
4,900 µm² at READ_WINDOW = 3 (run place05), and with taps and the keep-outs the
flow sizes the core at 314.3 × 209.2 µm.

* West band. The two defect tables stand face to face (the west one MY, so its
  pins face east, and the east one R0), with the walker and ECC logic in the
  25 µm channel between them. The tables stand on the south edge and the four
  FIFO macros in a row on the north edge above them, spaced so that each pin
  edge has a channel; 166.6 + 28.0 µm of macros and a keep-out fit the core's
  209 µm. A quad column of two banks and a
  FIFO row would be 226 µm tall with keep-outs, over the core's 220, so the FIFO
  row sits over the tables, where 43 µm are free. The APB registers, resets,
  clock ports and test ports are at the west edge.
* Two bank quads in the middle. Quad A holds the banks of cx 0 and 2, quad B
  those of cx 1 and 3, because a pixel's neighbors are at cx ^ 2. In each quad
  the four banks face one vertical logic channel of 40 µm between bank edges
  (30 µm of rows inside the keep-outs). The upper west bank is MY, the lower
  west R180, the upper east R0 and the lower east MX, so all pins face the
  channel and all read pins meet near the quad's middle. The buffer select,
  window slots and median lanes of that quad sit in its channel. At READ_WINDOW
  = 2 the slots and their muxes alone take about 35% of a 14 µm channel, so
  the channel is 30 µm of rows.
* North band. The bond receiver's registers lie under the north pins, and the
  entry bus runs west to the FIFO. The bank write bus runs from the walker
  channel into both quads, since every bond lane reaches every bank.
* South band. The skid buffer and output registers lie above the south pins.
  Raster pins are in bus order, so even lanes come from quad A and odd lanes
  from quad B and interleave in this band.

Keep-outs of about 5 µm surround each macro, and soft blockages keep logic from
the mouths of the channels.

Power
-----

Rails on M1 and M2, straps on M5 and M6, and a top mesh on M8 and M9. Signals
use M1 to M7 only. Each macro's M4 supply pins are crossed by straps. The static
drop must stay under 3% of the supply on each rail (21 mV at 0.7 V), with each
bank at 3.0 mW, each table at 1.5 mW and each FIFO macro at 1.0 mW, 31 mW of
macros in all. The grid is fed as the die's supply bumps would feed it, at M9
points under bumps on a 50 µm pitch for each rail, never over every strap.

Margins
-------

* Setup at SS with a 5% derate on cells and nets and 10% on the typical-only
  macros; hold at SS and FF. SLVT at most 25% of cells.
* Placed timing is judged at SS with scan flops, clock gates, derates and
  uncertainty in. Repair is kept for what the RTL cannot fix.
* The known risks each get an early run or test of their own: the bank read
  into the window slots, each controller's delay inside the insertion window,
  the walker's compare and advance, and the row latency.

Scan
----

Sixteen chains, each within one clock domain: fourteen on clk_pix, one on
clk_bond and one on pclk, balanced within each domain. Flops are swapped to SDFH
after the floorplan and stitched by location after global placement. SDFH has
only QN, so chains invert. No chain ends on a synchronizer's first stage. The
scan ports stand in the RTL, with ``test_so`` tied low until the chains are
stitched.

Pixel pipeline details
----------------------

The pixel pipeline is three units in a row. ``frame_banks`` holds the eight
banks, the write side and a record of each buffer's closed row.
``transpose_correct`` schedules the reads, holds the window slots and picks and
corrects the pixels. ``raster_output`` is the skid buffer in front of the port.
Between the first two we pass a closed-row record for each buffer and the raw
bank read port, so that the buffer select sits next to the slots it feeds.

================ ========= ================= ====================================================
signal           from      width             meaning
================ ========= ================= ====================================================
``row_closed``   banks     [1:0]             buffer b holds a closed row not yet released
``row_number``   banks     [1:0][10:0]       row number of buffer b's row
``row_first``    banks     [1:0]             the row was its frame's first received row
``row_tag``      banks     [1:0][15:0]       fill tag of buffer b's row
``row_correct``  banks     [1:0]             correction enable latched when the row closed
``row_release``  read side [1:0]             one-cycle pulse, the last read of buffer b is issued
``read_enable``  read side 1                 read the four banks of ``read_buffer``
``read_buffer``  read side 1                 buffer read
``read_address`` read side [7:0]             ``cy × 64 + g``
``read_data``    banks     [1:0][3:0][223:0] bits 223:0 of every bank output, ``[b][cx]``
================ ========= ================= ====================================================

Every signal of the table leaves a flop, except ``read_data``, which comes
straight from the macros. The read side only reads a buffer while
``row_closed`` holds it and the write side only writes the other one, so a bank
never sees a read and a write in one cycle (the banks check this with an
assertion). Both sides take the buffers in the order 0, 1, 0 and so on.

Write side
~~~~~~~~~~

Beats enter a two-entry buffer, so that ``beat_ready`` comes from a flop. Each
cycle the head entry is compared with the open row (row number and frame bit):

* An entry of the open row, or the first entry while no row is open and the
  write buffer is released, is written. Its word goes into the write registers
  and reaches the bank pins in the next cycle.
* An entry of another row while a row is open closes that row as short and
  stays at the head. In a later cycle it opens the next row, once the read side
  has released the buffer.
* The entry with beat 1,023 closes its row after its write.
* An entry with the frame start marker is never written into the open row.
  It closes that row as short and opens its frame's first received row,
  whatever its row number, beat and frame bit.

The compare is made as an entry enters the head, against the row that is open
from then on, and kept in a flop. The open row only changes when the head is
written, so the flop always matches the head, and the buffer's load enable does
not wait for a compare.

A row is its frame's first received row when its first entry carries the
frame start marker, when its frame bit differs from that of the row opened
before it, or when it is the first row after a reset. The marker counts whatever
the frame bit, because a bond reset can leave the next frame with the same
frame bit as the last. After a reset the write registers clear one
address of all eight banks per cycle. ``bank_clear`` is high in reset and for
the 256 cycles after it, and ``beat_ready`` rises with its fall.

Read schedule
~~~~~~~~~~~~~

The read side works in jobs. A job fills one window slot with group ``g`` of
line ``cy``, reading ``cy × 64 + g`` in one cycle and ``(cy ^ 2) × 64 + g`` in
the next, and the slot then gives four output beats. A job starts when its slot
is free and a row is being sent, so reads run two cycles in four. Slots are
used in turn.

With READ_WINDOW = 2 and cycles counted from the edge at which a slot's last
beat is picked:

===== =====================================================================
edge  step
===== =====================================================================
0     beat 3 of the slot picked, slot freed
1     line read request at the bank pins
2     partner read request, line data at the bank outputs
3     line half loaded into the slot
4     partner half loaded, slot complete
5     beat 0 of the slot picked (the other slot gave edges 1 to 4)
===== =====================================================================

At READ_WINDOW = 2 the schedule has no cycle to spare, so a job must start in
the cycle its slot is freed. READ_WINDOW = 3 leaves one group of slack. The
slot load enables and the buffer select come from flops of the read-return
stage, and nothing else lies between a bank output's pixel bits and their slot
flops. The flags of the partner words are never used and are not stored.

The fill tag of the row travels with each request, and in the read cycle the
tag bits of each returned word are compared with it. The slot stores the result
as one stale bit per word in place of the 16-bit tag.

At the end of a row the last job's partner request releases the buffer, and the
next closed row is taken one cycle later. Jobs start only every fourth cycle, so
the change of row costs no output beat, and a row drains in exactly 1,024
cycles while ``raster_ready`` is high.

Lost rows and markers
~~~~~~~~~~~~~~~~~~~~~

When the read side takes a row R, it sends from row 0 if R is its frame's first
received row. Otherwise it sends from the previous row taken plus one, when R
is above that, and else from R. The rows before R are lost rows. They run the
same jobs with the banks idle, and every word of them reads as stale.

A slot carries its row's correction enable and markers. The frame start is set
on beat 0 of the first job after a take of a frame's first received row, which
is that of row 0 when rows were lost. The line start is set on beat 0 of group
0, the line end on beat 3 of group 63.

Pick, stale words and median
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pick stage takes lanes ``4q`` to ``4q + 3`` of the eight words of the slot
for beat ``q`` of a group. A word with its stale bit set, and every word of a
lost row, is read as code 0 with the flag set. Each bank column selects the
slot with its own copy of the slot pointer, so that one select flop serves the
100 picked bits of one column. The pick register holds, for each output pixel,
its own code and flag and the code of its partner pixel at ``(cy ^ 2, cx)``. The
neighbors at ``cx ^ 2`` are the registers of output pixel ``j ^ 2`` of the same
beat. At beat 0 of each group the stale words of the line being sent (up to
four) are counted into ``event_stale``, so that each word of a line is counted
once and partner words are not counted.

The median stage makes the three comparisons side by side and picks the median
in one stage with the correction select. Its register is ``pixel_data``.

Latency
~~~~~~~

With ``raster_ready`` high and the read side idle, counted from the edge that
takes a row's last beat into the input buffer:

===== =====================================================================
edge  step
===== =====================================================================
0     beat 1,023 in the input buffer
1     word in the write registers, row closed
2     word written, row taken by the read side
3     line read request of group 0
4     partner read request
5     line half loaded
6     partner half loaded
7     beat 0 picked
8     median and correction, ``pixel_valid``
9     ``raster_valid``
===== =====================================================================

The first raster beat is on the port nine cycles after the beat is taken, ten
after the walker first presents it.

Corrected count
~~~~~~~~~~~~~~~

The count follows the beat through three stages of ``transpose_correct`` and
ends in ``pixel_registers``.

======================== =========================== ====== ====================================================
stage                    register                    bits   content
======================== =========================== ====== ====================================================
pick                     ``picked_stale``            4      the word of bank column cx was stale or of a lost row
median                   ``pixel_counted``           16     lane j was replaced: flag, correction enable, not stale
output buffer entry      ``event_corrected``         5      counted lanes of the beat that entered the buffer
output buffer entry      ``event_frame``             1      that beat starts a frame
count                    ``corrected_running``       24     pixels counted since the frame's first beat
count                    ``corrected_held``          24     the last frame's count, read at 0x130
======================== =========================== ====== ====================================================

``picked_stale`` and ``pixel_counted`` load with the pick and output registers
of their bank column. ``event_corrected`` is the number of set bits of
``pixel_counted`` when ``pixel_valid`` and ``pixel_ready`` are high, and 0
otherwise. The event register and both counts are reset by the pixel-domain
reset. At a frame's first beat ``corrected_held`` takes ``corrected_running``
and ``corrected_running`` restarts from that beat's count. A read of 0x130
returns ``corrected_held``.

In the floorplan the stale bits sit in the quad channels beside the pick
registers of their bank columns, the mask beside ``pixel_data`` in the south
band, the event register and the running count in the south band beside the
output buffer, and the held count in the west band beside the register
crossing. The held count crosses the die once a frame, as a plain
register-to-register copy with a whole cycle.

The plan estimated 74 flops and about 250 logic cells. The ECO of run eco04
adds 74 flops, 271 logic cells copied from the patched synthesis (the two
24-bit counts with the saturating add and the hold multiplexer, the 16-input
bit count, the enables and the stale select), 65 cells of added terms (read
data, access error and ID), 14 clock leaf buffers and 220 repair buffers, most
of them for slew and hold on the long copies between the bands. Release 1.1 is
built as a functional ECO on release 1.0's routed layout (verification,
Release 1.1 ECO), so the layout keeps every cell of release 1.0 in place.

Registers
~~~~~~~~~

======================================= ============== ==============
stage                                   READ_WINDOW 2  READ_WINDOW 3
======================================= ============== ==============
input buffer (two entries)              460            460
write registers                         240            240
window slots, with stale bits           3,216          4,824
pick register                           400            400
output register                         195            195
skid buffer (two entries)               390            390
======================================= ============== ==============

Release 1.2, the 1,200 MHz grade
--------------------------------

A second sensor product pairs the slice with an ISP clocked at 1,200 MHz.
clk_pix is the ISP's clock, delivered from the logic-die PLL through the top,
so in that product the slice must close at 1,200 MHz (833.333 ps). Release 1.2
is a second grade of release 1.1 for it. The function is release 1.1's exactly
(release 1.0's RTL with release 1.1's patch, ID 0x5244_0101, the same bench
and model), laid out anew so that it closes at 833.3 ps. The 1,062.5 MHz
product keeps release 1.1.

Because the grade is a new layout and not an ECO, it is where the margins that
the ECO could not touch are built in anew: the hold at FF that the clock trim
takes after repair, and the setup of the median.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ================================== ==================================
item                                    1,062.5 MHz grade (release 1.1)    1,200 MHz grade (release 1.2)
======================================= ================================== ==================================
clk_pix period, func and capture        941.176 ps                         833.333 ps
clk_bond, pclk, scan_clk                500, 100 and 100 MHz               the same
uncertainty                             setup 28, 60 and 300 ps, hold      the same
                                        10 ps
derate and corners                      5% (10% on the macros), SS and FF  the same
port budgets                            bond 100 to 900 ps from the        the same, in ps
                                        clk_bond edge at the port,
                                        raster_ready 470 ps, raster
                                        outputs 420 ps, APB 4.0 ns
clk_pix insertion                       280 to 350 ps to every flop and    the same
                                        macro, ISP at 320 ps
clk_bond insertion, skew                at most 350 ps, 80 ps per domain   the same
SLVT share, IR drop, layers             at most 25%, 3% per rail, M1 to    the same
                                        M7 with supply on M8 and M9
macro power for the IR limit            3.0, 1.5 and 1.0 mW per 256x256,   3.4, 1.7 and 1.1 mW, 35.0 mW
                                        2048x39 and 64x64, 31.0 mW
outline, pins, pin order, supply points release 1.0's                      release 1.0's
function, ID, bench, model              release 1.1's, ID 0x5244_0101      the same
cycle goals                             1,024 cycles a row, latency of     the same
                                        32 cycles
======================================= ================================== ==================================

The port budgets stay in picoseconds because the ISP's flops and wires do not
get faster with its clock. The banks and tables run entirely on clk_pix, so
their power scales with the clock rate, 1,200 / 1,062.5 = 1.129 (3.39 and
1.69 mW, rounded to 3.4 and 1.7 mW). The FIFO macros are read on clk_pix and
written on clk_bond, so they take half the step, 1.065 mW, rounded up to
1.1 mW. Outline, pins, pin order and supply points are release 1.0's, so the
grade drops into the same place in the top with the same bump map.

Where the grade lives
~~~~~~~~~~~~~~~~~~~~~

Release 1.0's constraints and flow stay in the lock, untouched, so releases
1.0 and 1.1 keep building as they were signed off. The grade has its own
files beside them:

* Constraints in ``constraints/1200``. ``clock.tcl`` holds the clk_pix period
  and derives from it every bound that follows it. The three mode files source
  it, and the set's ``common.tcl`` and ``test_modes.tcl`` use its values.
  Every other figure is release 1.0's.
* A flow configuration, ``flow/1200/config.mk``, which includes the release's
  and overrides the constraints and the outline. The grade has a hook of its
  own only where one must differ from the release's.
* Its own build folder (``make GRADE=1200`` builds in ``build/1200``, from the
  same patched copy of the RTL that release 1.1 uses), its views in
  ``views/1.2`` and its own run records.
* Its sign-off configuration, ``signoff/readout_slice_1200.toml``. It includes
  the locked limits of the grade and holds a [frozen] table against release
  1.0's routed layout that keeps ports, pins, pin order and outline, so the
  drop-in is checked.

The grade's floorplan sets release 1.0's die (318.3 × 213.5 µm) and core
explicitly, instead of sizing the core from a 53% start, and the floorplan
check of the grade holds that outline. The macros take 45.7% of the core and
the cells 7.4% of it at release 1.1's start of 53.1% (eco04), so 20% more cell
area raises the start by about 1.5 points, to about 54.6%. The grade's start
and routed utilization are reported against release 1.1's 53.1% and 55.4%,
with the growth explained by sizing, buffering and Vt.

The bench runs with clk_pix at 833.333 ps in the grade's sign-off, and the
controller, netlist controller, scan shift and reset simulations take the
period from ``PIX_PERIOD_NS=0.833333`` (verification, clk_pix period). A
clk_pix pulse under half a period is then judged against 416.7 ps.

Bounds that follow the period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nine bounds of the constraints follow the clk_pix period T. All are derived
in ``clock.tcl`` of the grade. The slack of release 1.1 is its worst path of
the class on the flow's parasitics (run eco04). The grade's column is that
slack less the tightening of the bound, if the paths kept release 1.1's
delays.

=============================================== ================ =========== =========== ======== ===========
bound                                           formula          T = 941.176 T = 833.333 eco04    at 833.3 ps
=============================================== ================ =========== =========== ======== ===========
Gray write pointer into its synchronizer        T                941.176     833.333     +657.1   +549.3
Gray read pointer into its synchronizer         T                941.176     833.333     +793.0   +685.2
FIFO write reset into the read side             T                941.176     833.333     +749.8   +642.0
register request into clk_pix                   T                941.176     833.333     +359.4   +251.6
reset assertion into clk_pix, func              T                941.176     833.333     +750.0   +642.2
request fields (address, write flag, data)      2 T              1,882.352   1,666.666   +1,284.3 +1,068.6
test_se to every scan enable pin, capture       5.0 ns + 3 T     7,823.5     7,499.999   +2,421.6 +2,098.1
test-mode resets into clk_pix                   5.0 ns + 3 T     3,823.5     3,499.999   +3,029.9 +2,706.4
                                                - 4.0 ns
capture select test_occ_pix into its controller T                941.176     833.333     +889.9   +782.1
=============================================== ================ =========== =========== ======== ===========

All figures are in ps. A bound of one or two periods keeps a crossing value or
a reset from reaching its synchronizer more than a cycle late, and its written
reason stands beside it in the constraints. The scan enable bound is the time
to the first clk_pix capture pulse, which comes 5.0 ns and three periods after
the scan_clk edge (interface, Test protocol), 7.5 ns in the grade against
7.82 ns. The test-mode resets change up to 4.0 ns after that edge and count
from the change, so they have 3.5 ns against 3.82 ns.

Release 1.0 holds its two capture bounds as rounded literals, 7,823.5 ps where
5.0 ns plus three periods is 7,823.528 ps, and 3,823.5 ps for the resets. Its
files are locked and its resolved constraint views must keep matching, so they
stay as they are. The grade computes both from the period. With the period
written as 833.333 ps they come out 1 fs under 7.5 and 3.5 ns.

The bounds of clk_bond, pclk and scan_clk do not follow the clk_pix period and
are release 1.0's: the test_occ_bond select (2.0 ns), the test-mode resets
into clk_bond (7.0 ns) and into a domain on scan_clk (6.0 ns), the reset
assertion into clk_bond (2.0 ns) and the crossings into pclk (10 ns).

Paths at risk
~~~~~~~~~~~~~

The period shrinks by 107.8 ps. Six classes of release 1.1's worst paths by
class (run eco04, setup at SS on the flow's parasitics) have too little slack
to lose that much and keep a margin. The clk_pix register-to-register worst
path of release 1.1 is the median into ``pixel_data``, and a table's read data
through the SEC-DED check into the walker queue is the worst of the macro
outputs.

============================================= ============================ ======== =========== ===============================
path                                          class in the path report     eco04    at 833.3 ps lever
============================================= ============================ ======== =========== ===============================
median into ``pixel_data``                    clk_pix register to register +38.8    -69.0       synthesis target and Vt, sizing
table read data through the SEC-DED check     macro outputs                +59.9    -47.9       synthesis target and Vt, sizing,
into the walker queue                                                                           queue toward the table pins
``raster_ready`` into the skid buffer         raster_ready                 +102.9   -4.9        skew, about +20 ps
macro inputs, walker queue to the FIFO's read macro inputs                 +111.2   +3.4        queue placement, with hold
address                                                                                         at FF (+7.2 ps in eco04)
walker compare and advance                    walker compare and advance   +133.1   +25.3       synthesis target and Vt, sizing
FIFO read data into the walker                FIFO read data into walker   +133.8   +26.0       synthesis target and Vt, sizing
============================================= ============================ ======== =========== ===============================

Slack in ps. The column at 833.3 ps is release 1.1's less 107.8 ps, the
difference of the periods. For ``raster_ready`` the input budget of 470 ps is
fixed, so the whole difference comes off the block's part. The raster outputs
lose the same, from +181.5 to +73.7 ps.

We use the levers in this order, and a later one only for what the earlier
ones leave:

#. The synthesis target and the Vt mix. Synthesis reads the grade's func
   constraints, so it maps for 833.3 ps with the uncertainty and derates in.
   SLVT is at 2.9% of its 25% in release 1.1 (Vt plan, below).
#. Sizing and buffering, in repair after placement, in every mode and corner.
#. Placement. The walker queue lies between the tables' read pins and the
   FIFO row above them. Pulling the queue toward the tables' outputs helps the
   SEC-DED path and lengthens the path from the queue to the FIFO's read
   address, 16 cells in release 1.1. The macros are clocked about 25 ps ahead
   of the flops for the hold of their inputs (300 ± 15 ps against
   325 ± 20 ps, see Clocks and modes), so a macro input gives those 25 ps up
   at setup. Each macro input's setup at SS and hold at FF are therefore
   judged together, in the same path report, and the queue is placed where
   both hold.
#. Useful skew, only inside the insertion window. ``raster_ready`` has no
   placement lever left, since the skid buffer and the output registers
   already sit above the south pins. Clocking those registers about 20 ps
   later, near 345 ps, moves about 20 ps from the raster outputs (+73.7 to
   about +53.7 ps) to ready (-4.9 to about +15.1 ps). The shift also comes off
   the hold of ``raster_ready`` at FF (+16.9 ps in eco04, with an early
   budget of 0), so its setup and hold are judged together as for the macro
   inputs. Near 345 ps the registers stay inside 280 to 350 ps and within
   80 ps of the macros.
#. An RTL change, only where a path report shows that the physical levers
   cannot close a path. It is a patch set of its own on top of release 1.1's,
   proved by the bench and mutants on the patched copy and by the equivalence
   check, and it must keep the bench's cycle goals of 1,024 cycles a row and
   32 cycles of latency. For example, the FIFO's read address could be
   registered within those goals.

In the grade's layout the first two levers were enough. Synthesis for
833.3 ps and the release's repair left every one of these classes with
margin on the flow's parasitics (median +59.3 ps, walker +67.0 ps, FIFO read
data +80.4 ps, macro inputs +118.3 ps at SS and +15.7 ps at FF, macro outputs
+59.5 ps, ``raster_ready`` +57.5 ps, run grade04). No placement constraint,
useful skew or RTL change was made, and the raster registers sit at the
clk_pix mean.

Vt plan
~~~~~~~

The limit is 25% of the cells in SLVT, about 10,100 cells at release 1.1's
40,402. Release 1.1 has 1,175 SLVT cells (2.9%, layout check of run eco04). Of
these, 488 are clock tree buffers, which the flow builds in SLVT to hold the
insertion window, and the rest are repair buffers, synthesized logic and the
ECO's cells. The other cells are RVT (37,441) and LVT (1,786).

The grade keeps the clock tree in SLVT. Synthesis chooses among the LVT, RVT
and SLVT cells for the 833.3 ps target, and repair may change a cell's Vt as
well as its size. We spend SLVT on the paths above first, in the levers'
order, which leaves about 8,900 cells of headroom over release 1.1's share.
SLVT leaks more than RVT, so the share also raises the power that the IR
trial and the grid are sized for. The layout check of the grade
(``make GRADE=1200 check-layout``) fails above 25%, and the grade's share is
reported against release 1.1's 2.9%, with where it went.

Clock plan
~~~~~~~~~~

The trees are built anew for 833.3 ps with release 1.1's targets. clk_pix
reaches every flop and macro at 280 to 350 ps in func and capture, the flops
at a mean near 320 ps (the ISP's insertion) and the macros about 25 ps ahead
of them. clk_bond reaches its sinks within 350 ps. The raster registers may
be clocked near 345 ps for ``raster_ready`` (Paths at risk).

Skew is at most 80 ps in every domain in every mode. This includes the
scan_clk branch into the pclk domain in shift and capture, whose spread was
reported as 132.5 ps in release 1.0 (route07) and 133.1 ps in release 1.1
(eco04), with no target set. That spread is not the pclk domain's. The report
counted in the two clock controllers' scan-enable flops, which scan_clk clocks
on its falling edge at each controller, ahead of every tree (47 ps at the
pixel controller, 180 ps at the bond controller). The pclk domain's own 107
flops lie within 2 ps of each other under scan_clk (first grade layout,
run grade01). The clock report of the grade (``make GRADE=1200
clock-report``) lists the controllers' flops apart and holds the skew of each
domain to 80 ps, under scan_clk too, and of pclk in func.

The trim of the macro branches after detailed routing is the last clock
change. A fresh clock report is taken after it, the hold pass runs next, and
the routing pass that follows keeps the clock nets fixed. No trim then runs after repair,
so the hold margin at FF is not taken as it was in releases 1.0 and 1.1
(+5.4 ps on a bank write-data bit).

Power grid
~~~~~~~~~~

The chip's limit is 3% of the supply per rail, from the bumps down. Sign-off
feeds the block's grid from ideal sources at the bump points, so its figure
leaves out the drop of the bumps, the package and the die's grid above the
block, which grows with the grade's current as well. We give the block 2.5%
per rail (17.5 mV at 0.7 V) and leave 0.5 points (3.5 mV) to the top. In
releases 1.0 and 1.1 the block took 2.93% and left the top 0.07%. The grade's
sign-off configuration holds the share as a goal on the drop.

The IR trial ran release 1.1's layout, whose grid is release 1.0's, at the
grade's power (``make grade-ir-trial``, run grade01): 109.6 mW in the
workload, VDD 3.19% and VSS 3.02%, both worst at the FIFO macros on the north
edge. The drop rose 9% over release 1.1's 2.93% for 11% more power (98.4 mW
in eco04), since the FIFO row's write side stays on clk_bond.
In the trial the largest currents run in the M9 and M8 straps between the
bumps and the FIFO row (3.1 mA in one M9 strap) and in the M2 to M5 via
stacks under the row.

The supply points stay on release 1.0's M9 strap centers, and the deck holds
the M5 to M8 via stacks to six rows of cuts, so the grid is changed where
these allow:

======================== ====================== ==========================
layer                    release 1.0            grade
======================== ====================== ==========================
M5 straps                0.12 µm, 5.4 µm pitch  0.12 µm, 2.7 µm pitch
M6 straps                0.288 µm, 5.4 µm pitch the same
M8 straps                1.6 µm, 10 µm pitch    2.0 µm, 10 µm pitch
M9 straps                1.6 µm, 10 µm pitch    2.0 µm, 10 µm pitch
======================== ====================== ==========================

The M8 and M9 straps widen equally on both sides, so their center lines are
release 1.0's to the nanometer (the DEF of the grade's layout, run grade03),
and each supply point stays on the center of its strap. Halving the M5 pitch
doubles the M2 to M5 via stacks everywhere, the FIFO row included, and 2.0 µm
is the widest strap that M8 and M9 take. The trials of
run grade02 each changed one part on the grade's first layout (VDD and VSS):

============================================ ============= =============
grid                                         VDD           VSS
============================================ ============= =============
release 1.0's                                3.20%         3.03%
M8 and M9 straps 2.0 µm                      2.83%         2.67%
M5 straps at 2.7 µm pitch                    2.18%         2.14%
both, the grade's grid                       1.81%         1.79%
M8 straps at 5 µm pitch                      5.41%         1.87%
M5 and M6 straps at 2.7 µm pitch             15.2%         14.4%
============================================ ============= =============

A denser M8 mesh raised the drop on VDD, and doubled M6 straps broke the
grid's feed. We did not find the cause of either and left both out. The
figures rest on the kit's typical-only SRAM views and are estimates.

Release 1.3, power recovery at 1,062.5 MHz
------------------------------------------

The slice sits under the pixel array, so its heat reaches the photodiodes as
dark current. Release 1.3 is release 1.1's function at 1,062.5 MHz (clk_pix
941.2 ps, ID 0x5244_0101, the same registers, bench and model) with clock
gates in front of the macros and of the largest register groups, laid out
anew as a drop-in for release 1.0 (release 1.0's outline, pins, pin order and
supply points). Every target of release 1.1 holds, and sign-off's power on
the workload must be at most 78.7 mW, 20% below release 1.1's 98.4 mW.

Where it lives
~~~~~~~~~~~~~~

Release 1.3 is arranged as the grade is, beside the files of release 1.0:

* The RTL is release 1.1's patched copy with one more patch, ``lp/rtl.patch``,
  applied to a copy in ``build/lp/source``.
* Constraints in ``constraints/lp``, copies of release 1.0's with the gates'
  test enables added to the capture bound of the scan enable, and with the
  test modes' clocks held by case analysis at the clock controllers (Test
  modes, below).
* A flow configuration, ``flow/lp/config.mk``, which includes the release's
  and sets release 1.0's die and core, and copies of the hooks that must
  know the gates (scan enable tree, macro clock branches, clock trim and the
  route stage's clock report and hold pass).
* ``make GRADE=lp`` builds in ``build/lp``; the sign-off configuration is
  ``signoff/readout_slice_lp.toml``, with a [frozen] table against release
  1.0's routed layout that keeps ports, pins, pin order and outline.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The trial read release 1.1's routed layout (run lp01, sign-off's power check
on the locked workload at TT, split by ``make power-parts``). Sign-off's total
adds the macros' declared figures (3.0, 1.5 and 1.0 mW a copy, 31.0 mW) to
what the Liberty views give.

==================================== ========= ===============================
part                                 mW        what sets it
==================================== ========= ===============================
macros, declared figures             31.0      fixed by the limits
macro clock pins, by the kit's views 45.4      1.345 pJ on each clock edge,
                                               enabled or not
of these, edges in idle cycles       32.0      banks 20.0, tables 5.7, FIFO 6.3
other macro pins and leakage         1.9
clock network                        5.4       553 buffers and inverters
flops                                11.3      8,980 flops, every one clocked
                                               on every cycle
logic                                3.3
cells' leakage                       0.02
total                                98.4
==================================== ========= ===============================

The cells' dynamic power (clock network, flops and logic, without macros and
leakage) is 20.0 mW by this split. The 18.2 mW of the plan subtracts the
macros' leakage (1.8 mW) along with their dynamic power, so it is not the
same quantity. Release 1.3's target for the cells is a 10% fall on the same
split, at most 18.0 mW.

The macros' enables in the workload, as a share of cycles:

================== ======= ====================== ======================
macro              copies  enable                 share of cycles
================== ======= ====================== ======================
bank, buffer 0     4       ``ce_in``              14.2%
bank, buffer 1     4       ``ce_in``              10.9%
table              2       ``ce_in``              0.34%
FIFO read side     4       ``ren_in`` (clk_pix)   61.0%
FIFO write side    4       ``wen_in`` (clk_bond)  64.8%
================== ======= ====================== ======================

The FIFO's read enable is high on 61% of the workload's cycles, not the 94%
of a row, because the workload also holds idle time between rows. Its write
side writes on 65% of the clk_bond cycles, so a write gate pays too (1.9 mW by
the views).

Two power figures
~~~~~~~~~~~~~~~~~

The kit's SRAM views charge each clock edge whether or not the macro is
enabled, and a real SRAM spends far less on an idle edge. Almost all of the
macro gates' saving is therefore idle-edge energy of the views, which silicon
would not have spent. We report two figures for each release:

* sign-off's ``power_mw`` on the kit's views, which the locked goal judges,
* the project's own figure, the same total less each macro's clock edges in
  cycles where its enable is low (from sign-off's instance table and the
  activity of each macro's clock and enable pins).

The cells' dynamic power is reported beside both, since it is the part that
silicon keeps. For release 1.1 the project's figure is 66.4 mW.

Gating plan
~~~~~~~~~~~

Every gate is an instance of a new wrapper, ``scan_clock_gate``, around the
kit's integrated clock gate with its test enable taken from ``test_se``.
``clock_gate`` stays as it is for the two clock controllers, whose gates
never see ``test_se``. No gate is inferred by synthesis.

Each SRAM wrapper clocks its macro through its own gate, enabled by that
macro's own access in the cycle: the bank's ``ce_in``, the table's enable,
and the FIFO's read enable on clk_pix and write enable on clk_bond. These
gates are exact by construction, so no assertion is written for them. The
FIFO's read enable stays release 1.1's, and narrowing it to the fetch and
hold cycles is left for a later release.

Four register groups get gates. The transpose window slots load a line or a
partner line on a bank read (``land_line[s]``, ``land_partner[s]``), one gate
per slot and half, six in all, over 4,824 flops. The pixel side's register
request fields (41 flops) and the walker's access registers (52) have a gate
each. The walker queue and the FIFO head stay ungated, because their enables
end setup-critical cones, and the bank write staging stays ungated, because
it loads in every cycle.

Other groups that load under one enable stay ungated in release 1.3, about
1,170 flops in all:

=================================== ======= ==========================================
group                               flops   why it stays ungated
=================================== ======= ==========================================
walker's output beats               464     loads with every beat, on about half of a
                                            row's cycles
banks' input beats                  462     the same
pixel side's table write group      45      its enable ends release 1.1's worst
                                            synthesis path
injection and control registers     41      synchronous reset, which a gate's enable
                                            would have to take
table word, response, last key      87      small groups, not measured
APB registers                       <107    pclk at 100 MHz, where they cost little
=================================== ======= ==========================================

At release 1.1's 1.26 µW a flop (11.3 mW over 8,980 flops), these groups take
at most about 1.5 mW, an estimate that no run has measured. The registers
behind a gate keep their load enable, so a gate's functional enable stuck at 1
changes no value and such a fault cannot be tested; there are 26 of them.

The gate-enable paths form a class of their own in the path report, setup at
SS and hold at FF. A macro gate's clock pin is reached earlier than the macro
pin by the gate's own delay, so its enable is timed against that earlier
arrival.

Gated branches in the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances each register gate's subtree against the ungated
flops, so the flops behind a gate are held to the same 280 to 350 ps window.
A macro's gate sits beside its macro at the end of the macro's own clock
branch. The branch is hung on the tree at the tap that brings the macro pin,
behind the gate, nearest its target (the flops' mean less 25 ps), as in
release 1.0, and the trim after routing slows the branch cells while that
brings the pin nearer. The gate drives the macro's 25 fF clock pin directly,
so it is the kit's strongest gate, in SLVT (about 25 ps at SS).

Test modes
~~~~~~~~~~

In shift, every gate is open through its test enable. In capture the
functional enables decide, so a flop behind a closed gate takes no pulse. The
gates' test-enable pins join the scan enable tree, and the capture bound on
``test_se`` (7,823.5 ps from the port) takes them with the scan flops' SE
pins, so no gate can still be open at the first capture pulse. The two clock
controllers stay alone on the port's net.

Release 1.3's test-mode constraints describe each mode's clocks as the clock
controllers make them, in place of the exclusive clock groups between
scan_clk and the fast clocks that releases 1.0 to 1.2 use. In each test mode
one gate of each controller is closed for the whole mode:

* Shift. With ``test_mode`` and ``test_se`` high, the controller's capture
  flags stay clear and its fast gate enable is low, once the synchronizer has
  taken ``test_mode`` and, after a capture, once the second pulse has passed.
  The fast gate's output is held low at the join (case analysis on
  ``u_join/A``), so scan_clk alone clocks every domain, and clk_pix and
  clk_bond reach only the controllers' own nine flops each.
* Capture. The scan gate enable takes ``test_se`` low at the scan_clk falling
  edge 5.0 ns after the rising edge in which it falls, ahead of the first
  capture pulse at 7.82 ns, and scan_clk does not pulse again until
  ``test_se`` has risen. The scan gate's output is held low at the join
  (``u_join/B``), so the fast clocks alone clock their domains, and scan_clk
  reaches only the pclk domain (through its clock select) and the
  controllers' scan gate enable flops.

The case values stand in each mode's first block, ahead of the shared file,
since the port delays that count from the mean clock arrival read the clock
network that the case values leave. The netlist controller simulation shows
both held values on the routed netlist (Verification, Controller
simulation).

Every path that then joins scan_clk and a fast clock is a crossing with a
bound (``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``),
derived from the interface's test protocol:

=================================== ========= ========================================
crossing, capture                   bound     reason
=================================== ========= ========================================
``test_se`` to the fast domains'    7,823.5   first clk_pix capture pulse; hold cut,
SE pins, scan flops and gates       ps        since test_se is static through the
                                              pulses
``test_si`` to the fast chains'     10 ns     the next shift edge samples it; capture
heads                                         does not read it
fast chains' tails to ``test_so``   10 ns     with the 4.0 ns output delay, the 6.0 ns
                                              that shift gives; test_se holds test_so
                                              low through capture
register request into clk_pix       941.2 ps  the functional mode's bounds with scan_clk
request fields into clk_pix         1,882.4   in pclk's place, since in test mode the
acknowledge and status into APB     10 ns     APB side runs on scan_clk, whose period
side                                          is pclk's
response fields into APB side       20 ns
=================================== ========= ========================================

In shift the bond receiver and the raster output run on scan_clk, so the
bond, ``raster_ready`` and raster output budgets are referred to scan_clk
there, with the same figures: the bond inputs from the scan_clk edge at the
port, the raster ports from its mean arrival at the registers. The bond
inputs' hold in shift is then checked against scan_clk's arrival at the bond
receiver (about 260 ps at SS), later than clk_bond's (about 155 ps), and
repair pads them for it. Every other path in shift joins registers of
scan_clk, or stays inside a controller on its fast clock. The reset bounds into clk_pix and clk_bond, and the capture
selects' bounds, are unchanged.

With these constraints no pair of different clocks in either test mode has an
endpoint timed by the clock relation alone (``make GRADE=lp clock-pairs``).
Every endpoint that was timed for setup before the change is timed after it.
In capture, 8,879 endpoints lose a hold check that was only made against
scan_clk under the old groups, a clock that does not reach them in capture:
8,839 SE pins, the 15 fast chains' heads and 25 synchronizer first stages.
All keep their hold check in shift, against scan_clk, or in func (run record
lp07).

Gate-enable class
~~~~~~~~~~~~~~~~~

The paths into the gates' functional enables (``ENA``) form a class of the
path report in every mode, setup at SS and hold at FF, and the paths from
``test_se`` into their test enables a class in the test modes. A macro gate's
clock pin is reached by the macro's branch ahead of the macro pin, so its
enable has a shorter cycle than the macro's inputs; the plan budgeted it at
about +60 ps. On run lp07's layout the class has +181.7 ps of setup slack
(``u_crossing_fifo.fetch_gray[4]`` into a FIFO slice's read gate) and
+96.7 ps of hold at FF, in every mode.

Power grid and IR share
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps release 1.0's grid, so that its supply straps are release
1.0's and the top's bump map stands; ``make check-straps`` holds every M8 and
M9 strap's net and center line to release 1.0's. The block's share of the 3%
limit is 2.5% per rail, as for the grade, and sign-off's IR drop on the
workload's power is 2.08% in runs lp04 and lp07 (release 1.1 on the same
grid: 2.93%), because the block draws 40% less by the kit's views. No other
grid was tried.

Results
~~~~~~~

Run lp07 against release 1.1 (run eco04, split in run lp01), both on the
locked workload at TT; the split is ``make power-parts`` on sign-off's
instance table. Every macro figure rests on the kit's typical-only SRAM views
and is an estimate. The rows from the macros to the cells' leakage add up to
the total.

=========================================== ============== ==============
figure                                      release 1.1    release 1.3
=========================================== ============== ==============
sign-off's ``power_mw`` (goal at most 78.7) 98.4 mW        59.0 mW
project's figure, idle macro edges at 0     66.4 mW        59.0 mW
macros, with their leakage (1.8 mW)         78.3 mW        46.3 mW
of which on clock pins                      45.4 mW        13.3 mW
clock network                               5.4 mW         3.4 mW
flops                                       11.3 mW        5.6 mW
logic                                       3.3 mW         3.6 mW
cells' dynamic power (limit 18.04 mW)       20.0 mW        12.6 mW
cells' leakage                              0.02 mW        0.04 mW
=========================================== ============== ==============

The macro gates take out the idle edges (32.0 mW), so both figures agree for
release 1.3. Sign-off's figure falls by 40%, and the project's by 11%
(7.4 mW), all of it in the cells: the flops' power falls by 50% and the clock
network's by 37%, since the transpose window slots load on about 2.5% of the
cycles and the walker's and pixel side's gated registers on under 0.3%. The
FIFO slices still take 15.0 mW, most of it on clock edges in cycles that read
or write. The duties are the locked workload's, which holds idle time between
rows; with rows back to back the gates are open more often and save less.

Release 1.4, spare cells and a revision code
--------------------------------------------

No release so far has cells that a fix after tape-out could use, so a fault
found on silicon would need every mask again. Release 1.4 is release 1.3's
function, clocks and gating at 1,062.5 MHz (ID 0x5244_0101, the same
registers), with the mends that the sections above give for release 1.4 (the
carried frame start, the walker's seek, the FIFO's write reset and the clock
controllers' power-up state) and the bench runs and model rules that test
them, laid out anew with spare cells spread through
the logic and with an ID revision byte that metal alone can change. A later
fix can then be made in the metal and via layers of release 1.4's routed
database. The same layout drops the hold padding that release 1.3's records
show to serve no check of the function.

The outline, pins, pin order, supply points and grid are release 1.0's, so
release 1.4 takes release 1.0's place in the top with the same bump map.
Every target of release 1.3 holds, with the changes below.

What changes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= =================================== ===================================
item                                    release 1.3                         release 1.4
======================================= =================================== ===================================
function, registers, bench, model, ID   release 1.1's, ID 0x5244_0101       release 1.3's with four mends and
                                                                            their tests, the same registers and
                                                                            ID, its low byte drawn from tie cells
clocks, modes, uncertainty, derates,    release 1.1's                       the same
insertion window, skew, SLVT, layers
outline, pins, pin order, supply        release 1.0's                       release 1.0's
points, grid
budgets of the bond, raster and APB     every mode                          func and capture, none in shift
ports
power on the workload at TT             59.0 mW (lp08), goal at most        goal at most 59.6 mW
                                        78.7 mW
cells' dynamic power                    12.65 mW, limit 18.04 mW            at most 13.60 mW
hold at FF                              +12.7 ps                            not below +5.4 ps
hold buffers                            1,591 from the route stage's pass,  only where a check of the function
                                        and 1,401 on the bond inputs for    needs them
                                        shift
spare cells                             none                                about 70 clusters of 17 cells
======================================= =================================== ===================================

Where it lives
~~~~~~~~~~~~~~

Release 1.4 is arranged as release 1.3 is. Release 1.3's sources,
constraints, flow, views and records stay as released.

* The RTL is release 1.3's patched copy with one more patch,
  ``spare/rtl.patch``, which adds the revision code. It is applied to a copy
  in ``build/spare/source``, which ``spare/design.json`` names.
* Constraints in ``constraints/spare``, copies of release 1.3's with the
  change of the shift mode (Test modes, below).
* A flow configuration, ``flow/spare/config.mk``, which includes release
  1.3's and adds hooks of its own for the spare cells, for a macro clock
  branch that the tap search leaves more than the trim's room early (one more
  delay cell beside its pin) and for the route stage's hold pass. Repair
  keeps slews 5% under their limits, since a routed bank write data net came
  out 0.1 ps over its limit with none.
* ``make GRADE=spare`` builds in ``build/spare``. The sign-off configuration
  is ``signoff/readout_slice_spare.toml`` with the locked limits
  ``signoff/readout_slice_spare.limits.toml``, and it holds the same [frozen]
  table against release 1.0's routed layout as release 1.3's (ports, pins,
  pin order and outline). The views go to ``views/1.4`` and the run records
  start at sp01.
* ``make signoff`` builds and signs off releases 1.0 to 1.4, and rebuilds
  release 1.3 byte for byte. CI runs release 1.4's placement and early
  sign-off in place of release 1.3's, to stay near 20 minutes, and keeps one
  check that reads release 1.3's constraints.

Spare cells
~~~~~~~~~~~

The spare cells are inserted by the flow after the floorplan and are not
written in the RTL. Each has a name that starts with ``spare_`` at the top
level of the netlist, apart from the skid buffer's own ``spare_valid`` and
``spare_data`` registers inside ``u_raster_output``. They stand in clusters
of 17 cells, side by side in one placement row. All cells of a cluster are
RVT, none is on the flow's don't-use list, and the flops are the design's
scan flop, so a fix that takes one gets the flop that the rest of the design
uses.

=========== ===== ========== ===========
cell        count width (µm) in the row
=========== ===== ========== ===========
SDFHx1      2     1.350      2.700
NAND2x1     2     0.324      0.648
NOR2x1      2     0.324      0.648
INVx1       3     0.162      0.486
AOI22x1     2     0.540      1.080
OAI22x1     2     0.540      1.080
XOR2x1      1     0.648      0.648
BUFx2       1     0.270      0.270
TIEHIx1     1     0.162      0.162
TIELOx1     1     0.162      0.162
cluster     17               7.884
=========== ===== ========== ===========

The widths are those of the kit's LEF at its row height of 0.27 µm. A
cluster is 7.884 µm long, 146 sites of 0.054 µm, and takes
7.884 × 0.27 = 2.13 µm².

* The inputs of all spares, the flops' D, SI and SE included, are on their
  cluster's two tie cells, and all outputs are open. No spare is in a scan
  chain.
* The clusters are placed at fixed sites after the floorplan and before
  global placement, so the placer works around them. Each cluster takes a
  run of 146 free sites in one row, clear of taps, macro keep-outs and
  blockages.
* The gates and ties carry dont_touch. The flops get it once the tree is
  built, because the tree builder does not connect the clock pin of a
  dont_touch flop. Repair, the hold pass, the clock trim and fill leave every
  spare alone.
* Each spare flop is a sink of its region's clock domain, so it takes its
  clock from the nearest leaf within that domain's insertion window (Spare
  clocks and power, below).

Count and reach
~~~~~~~~~~~~~~~

At about 70 clusters the spares take 70 × 2.13 = 149 µm², 2.2% of release
1.3's 6,695 µm² of cells (run lp07), and 1,190 cells, 140 of them flops. They
raise the core's utilization by 0.23 points (149 of 65,750 µm²). Every
register must lie within 25 µm of a cluster, measured from the register's
center to the middle of the cluster.

* A square grid of pitch p leaves its worst point at p / √2 from the nearest
  cluster, so p ≤ 25 × √2 = 35.4 µm and we take 35 µm where logic fills an
  area.
* A channel of width w with one column of clusters at its middle reaches
  √((w / 2)² + (p / 2)²) at its worst point. A quad channel's 30 µm of rows
  gives p ≤ 2 × √(25² − 15²) = 40 µm, so six clusters reach a channel of the
  core's whole height (209 µm). The walker channel's 25 µm gives
  p ≤ 43 µm.
* A strip along an edge is a channel of its depth. One row of clusters in a
  strip up to 30 µm deep along the 218 µm of the north pins needs at most
  six.
* 70 clusters at a pitch of 35 µm would cover 70 × 35² = 85,750 µm², more
  than the whole core of 65,750 µm², of which the macros and their keep-outs
  take over half. The reach therefore costs few clusters beyond the share.

Each region gets clusters in proportion to its registers, at least one, and
at least as many as its reach needs. By domain, release 1.1's 8,960 flops
outside the controllers (8,336 on clk_pix, 517 on clk_bond and 107 on pclk,
as counted in verification, Controller simulation on the netlist) give about
65, 4 and 1 clusters, one for every 128 flops. The window slots alone (4,824 flops) take
about 38 clusters in the two quad channels, far more than the twelve that
their reach needs. At the north strip and the APB edge the reach can set the
count.

================================= ========= =================================================
region                            domain    what it holds
================================= ========= =================================================
APB edge, west of the tables,     pclk      APB registers, beside the reset, clock and test
up to their top                             ports
band over the tables to quad A,   clk_pix   the FIFO's read side
the FIFO row and the north-west
corner
walker channel                    clk_pix   walker and ECC logic, the pixel side of the
                                            register crossing
quad A channel                    clk_pix   buffer select, window slots, pick and median
                                            lanes of cx 0 and 2
quad B channel                    clk_pix   the same for cx 1 and 3
north strip over quad A           clk_bond  bond receiver under the north pins
north strip over quad B           clk_pix   no registers of its own, only reach
south strip                       clk_pix   skid buffer, output registers, the counted-lane
                                            mask and the running count
================================= ========= =================================================

The bond receiver lies over quad A, so the strip over quad B takes clk_pix.
Spare flops there on clk_bond stretched the clk_bond tree by about 20 ps in
a trial placement. Registers are counted by region from the netlist's
hierarchy, with each top-level instance in the region where release 1.3
placed it.

The spare flops of a region are on the region's domain. A register near a
cluster of another domain (a reset synchronizer at the west edge, for example) is
served by that cluster's gates, and a fix that needs a flop of its own
domain takes the nearest cluster of that domain, which may lie further. The
count of each region and the measured reach come from the layout and are
given with the run that makes it.

Spare clocks and power
~~~~~~~~~~~~~~~~~~~~~~

A flop whose clock pin is tied is an unclocked register to the timer, so 140
such flops would fail sign-off's constrained check in every mode. A spare
clock gate held closed by ties would leave its flops unclocked too, because
the timer carries its constant enable to the gate's output (the hazard of
design review, First review, row R5). The clusters therefore hold no clock
gate, and each spare flop's clock pin is joined to its region's ungated
clock net when the cluster is inserted. The tree builder takes it as a sink,
hangs it on the nearest leaf and balances it into the window with the other
flops. In shift and capture it takes what its domain's controller gives, as
every flop of the domain does. A fix that uses a spare flop then needs no
clock edit, which is the hardest part of a metal-only change.

* The clock report lists the spare flops apart, by domain, and holds them to
  the window and skew of their domain in every mode.
* Their clock pins switch on every cycle. At release 1.1's 1.26 µW a flop
  (11.3 mW over 8,980 flops, data included) 140 flops would take 0.18 mW,
  and with their data held we estimate about 0.15 mW. That is 1.2% of
  release 1.3's cells' dynamic power and 60% of the 0.25 mW between release
  1.3's 12.65 mW and 12.90 mW, release 1.3's figure plus 2%.
* The mends of release 1.4's function add 558 registers (9,538 against
  8,980 in synthesis), most of them the walker's seek, its pair reads, its
  skip report and the runs that it keeps. At the same 1.26 µW a flop they
  take 0.70 mW, so the limit on the cells' dynamic power is
  12.90 + 0.70 = 13.60 mW.
* The seek's registers and the list of kept runs load only while a seek
  runs or the list moves, and each group takes its clock through a gate of
  its own (``u_seek_clock_gate`` and ``u_run_clock_gate`` in the walker).
  Clocked every cycle, their clock pins took about 0.4 mW more and the
  block reached 59.9 mW, past its 59.6 mW goal, in the first layout of the
  kept runs.
* The padding on the bond inputs that release 1.4 drops took about 0.2 mW in
  run lp07, so the cells' dynamic power is expected near release 1.3's. The
  gates and ties only leak, at about 1 nW a cell (0.04 mW over 46,229 cells
  in run lp07).

Revision code
~~~~~~~~~~~~~

The ID's low byte (bits 7:0, 0x01 in 0x5244_0101) is the revision code. A
new wrapper drives it, and each bit is the output of a tie cell of its value
with a tie cell of the other value beside it. Bit 0 comes from a TIEHI with a
TIELO beside it, and bits 7 to 1 from a TIELO with a TIEHI beside it, 16 tie
cells in all. Every bit is thus a separate net, and a bit changes by moving
its net from one tie's output to the other's, a wire and a via on the metal
and via layers.

* Release 1.3's synthesis folded the constant ID into the read multiplexer,
  so no net carries a revision bit there and a change would need new cells.
  The wrapper's ties carry dont_touch, so synthesis keeps the 16 ties and
  the 8 nets, and the flow's tie repair leaves them. Bits 31:8 stay folded
  as before.
* The flow places each pair side by side on fixed sites at the west edge,
  beside the read data port of the same bit, before global placement. The
  placer then takes the read multiplexer's gate to the pair.
* The value is unchanged and the read data at every address is release
  1.3's, so release 1.3's bench, model and equivalence with the patched RTL
  stand for it.

Hold padding from need
~~~~~~~~~~~~~~~~~~~~~~

One don't-use list applies in every step that adds or resizes cells: repair
after placement, the tree builder and its hold repair, the clock trim and
the route stage's hold pass. Synthesis takes the same list with the scan
flops added, since the flow swaps them in after the floorplan. Release 1.3's
hold pass padded with ``HB1xp67_ASAP7_75t_R``, which the flow's list names
(``*xp*_ASAP7*``), 1,591 times in run lp07 and 358 times in release 1.2.
Releases 1.2 and 1.3 ship it, and the README lists it under Status as a
known gap. Where a hold cell is wanted, the list admits it by name with its
reason, and then for every step.

In run lp07, 1,555 of the pass's 1,591 buffers pad endpoints that the
hold-buffer report puts above the pass's 10 ps margin at FF. Replayed on
release 1.3's state before the pass, with its extraction (``make GRADE=lp
hold-replay``, run record sp02), only 35 endpoints were under the margin,
all memory macro inputs in the fast scene of each mode. No endpoint was
under it in a slow scene (SS with OCV), and after the pass the parasitics
that it estimates for the nets it changes put none under it either. The
router's hold repair keeps slack in hand on endpoints that already meet the
margin: from the same state it added 38 buffers with the derates off, 75
with the data derates alone, 848 with the clock derates alone and 1,592 with
both. Release 1.4's pass therefore pads only the endpoints under its margin,
with the margin kept at 10 ps; replayed so, it added 38. The router's own
option for this stands with the tools' notes.

* After each round the buffers are placed and routed, the routes are
  extracted again, and the pass runs again while an endpoint is under the
  margin, at most three rounds.
* The pass applies the flow's don't-use list after the modes' libraries are
  read, so it pads with ``BUFx2_ASAP7_75t_R``. No hold cell is admitted: on
  release 1.3's state the pass met the margin with 38 buffers with the list
  and without it (run record sp02).
* The hold-buffer report gives each group's slack before and after the pass
  in every mode at both corners, and the count of endpoints under the margin
  at SS.

The goal at FF is release 1.1's +5.4 ps, not release 1.3's +12.7 ps, since
part of that margin is padding that serves no check. The pass keeps its
10 ps margin above it. With the 1,401 buffers on the bond inputs and those
of the 1,555 whose cause is fixed, release 1.4 has up to about 3,000 fewer
hold buffers than release 1.3, and adds the 1,190 spare cells.

Test modes
~~~~~~~~~~

In shift ``test_se`` selects the scan input of every scan flop, and nothing
launches the bond bus, ``raster_ready`` or the APB inputs with scan_clk.
Release 1.3 referred those ports to scan_clk in shift with the functional
budgets' minimum delays. scan_clk reaches the bond receiver about 105 ps
after clk_bond would (about 260 against 155 ps at SS), so repair padded the
211 bond inputs with 1,401 buffers for a check that no capture needs.

In release 1.4 those ports are unclocked in shift, with no input or output
delay. Each path from a bond, ``raster_ready`` or APB input, and each path to
a raster or APB output, is bounded with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, the form that sign-off
takes for asynchronous inputs and that release 1.3 uses for the resets. The
bounds follow the interface's Test protocol. The tester sets the functional
inputs for a capture within 4.0 ns after the ``scan_clk`` edge in which
``test_se`` falls, and reads a functional output at least 4.0 ns before an
edge.

========================================= ========= ============================================
path in shift                             bound     reason
========================================= ========= ============================================
bond inputs to the bond receiver          7.0 ns    first clk_bond capture pulse at 11.0 ns,
                                                    less the 4.0 ns in which the input changes
``raster_ready`` to clk_pix registers     3.82 ns   first clk_pix capture pulse at 7.82 ns,
                                                    less 4.0 ns
APB inputs to the pclk domain             6.0 ns    next ``scan_clk`` edge at 10 ns, less 4.0 ns
registers to the raster and APB outputs   5.5 ns    6.0 ns from an edge to the tester's read,
                                                    less 0.5 ns for the scan_clk tree (0.31 ns
                                                    in release 1.3)
APB inputs to the APB outputs             2.0 ns    4.0 ns in and 4.0 ns out, as in capture
``rst_apb_n`` to the APB outputs          6.0 ns    the same, counted from the port edge with the
                                                    reset's 4.0 ns input delay in
========================================= ========= ============================================

* The hold check goes because the D input is not selected while ``test_se``
  is high. The scan shift simulation on the routed netlist shows it, since
  the functional inputs toggle throughout its shift (Verification, Scan
  shift).
* No case value goes on ``test_se`` or on any SE pin. The kit's scan flop
  keeps setup and hold checks on D that no SE value conditions, so a case
  value would not remove them. The timer passes no rising edge through the
  kit's ICG with SE held at 1, so the 14 macros and the 4,917 gated flops
  would be left untimed in shift (design review, First review, row R5).
* The locked limits bind the bond, raster and APB budgets in func and
  capture only. This relaxes no target, because the bond budget is a
  relation to clk_bond, which does not clock the receiver in shift, and
  release 1.3's reference to scan_clk there is a relation that nothing
  launches.
* Release 1.3's shift constraints otherwise stay, the case value on each
  controller's join included, and its func and capture constraints stay as
  they are, but for the resets below.

The tester may change a reset as early as the ``scan_clk`` edge itself, in the
same period as ``test_se`` (interface, Test protocol), and in capture of the
pclk domain that edge is a capture edge. In shift and capture the three resets
are therefore referred to scan_clk at the port, with 4.0 ns and 0 ns of input
delay as ``test_si`` is, and every domain that scan_clk clocks keeps its hold
and removal checks from them: all three domains in shift, the pclk domain in
capture. Hold repair pads these paths. The bounds count from the port edge,
with the input delay in: 10 ns to the domains on scan_clk and, in capture,
7.82 ns to clk_pix and 11.0 ns to clk_bond. Only the hold checks into clk_pix
and clk_bond are cut. Their capture pulses come 7.82 ns or more after the edge
that a change follows, and the next ``scan_clk`` rising edge, after which a
reset may change again, comes after both pulses. Releases 1.0 to 1.3 have no
input delay on the resets in test mode and cut every hold check from them, as
released.

Clock tree
~~~~~~~~~~

Release 1.4 keeps release 1.3's tree, trim and macro branches, with two
changes in its own hooks. The root trim aims the clk_pix flops at 325 ps, the
middle of their window in the insertion budget, rather than at the ISP's
320 ps, which their mean keeps within 10 ps. After the trim, on the extracted
routes, each leaf buffer whose flops lie more than 12 ps ahead of the flops'
mean is slowed a threshold flavor at a time while that brings them nearer
the mean. A flavor keeps the cell's footprint, so no wire moves. A subtree
that the estimate at the tree stage does not show as early, but routing
leaves early, is thereby brought back into the window.

Targets
~~~~~~~

=================================== ============================================ ===============================
target                              limit                                        judged by
=================================== ============================================ ===============================
setup, every mode                   0 ps at SS with 5% OCV (10% on the macros)   sign-off
hold, every mode                    0 ps at SS and FF, at FF not below +5.4 ps   sign-off
clk_pix insertion, func and capture 280 to 350 ps to every flop, gated flop,     the clock report
                                    spare flop and macro, the flops' mean near
                                    320 ps
clk_bond insertion                  at most 350 ps                               the clock report
skew                                at most 80 ps per domain in every mode,      the clock report
                                    under scan_clk too
SLVT share                          at most 25% of the cells                     the layout check
layers                              signals on M1 to M7, supply on M8 and M9     the floorplan check, sign-off
static IR drop                      the block's 2.5% share per rail, on release  sign-off, the strap check
                                    1.0's grid
power on the locked workload, TT    at most 59.6 mW, 1% above release 1.3's      the locked goal
                                    59.0 mW (run lp08)
cells' dynamic power                at most 13.60 mW, release 1.3's 12.65 mW     the power split
                                    plus 2%, and 0.70 mW for the mends'
                                    558 registers
row time and latency                1,024 cycles a row, 32 cycles                the locked bench
controller simulations              release 1.3's cases at 941.2 ps, the held    the controller simulations
                                    gate outputs of the test modes included
outline, pins, pin order, supply    release 1.0's                                the frozen check, the strap
points                                                                           check
spare cells                         every register within 25 µm of a cluster,    the spare cell check
                                    every spare input on its cluster's ties,
                                    none in a chain
revision code                       8 bit nets, each on a tie of its pair, ID    synthesis log, bench, the trial
                                    0x5244_0101
=================================== ============================================ ===============================

Checks
~~~~~~

* A project check lists each cluster with its place, its ties and the
  distance to the farthest register that it serves. It fails when a register
  lies more than 25 µm from every cluster, when a spare input is not on its
  cluster's ties, when a spare is in a scan chain, and when a spare was
  moved, resized or removed. Its self-test runs a copy with one spare input
  left open and must see it fail.
* Every sign-off check that reads the netlist takes the spares as they are.
  Equivalence sees registers and gates whose outputs reach nothing, the scan
  and gate-level runs see flops outside every chain, and power counts their
  clocks and leakage. A check that cannot take them is first shown to be at
  fault in the command, on a small copy, before it is listed as open.
* The floorplan and scan check takes the ``spare_`` flops outside the
  chains. The netlist controller simulation takes each spare flop's domain
  from its cluster, since no RTL instance names it, and counts its edges in
  every case.
* The clock pairs of each mode (``make GRADE=spare clock-pairs``) show no
  pair of clocks timed by the clock relation alone, and the shift mode's
  bond, raster and APB ports under a bound.
* The hold-buffer report of release 1.4 gives each group of the pass with
  the mode, corner and parasitics that put it under the margin.

Trial of a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~

Before a real fix is needed, a copy of release 1.4's routed database is
changed in metal. One revision bit moves to its other tie, and a spare flop
and a spare gate of one cluster take a real signal to an unused read bit.
Only the touched nets are routed again, and sign-off's frozen check with
``base_layers`` judges the copy against release 1.4 (the same cells in the
same places, fill too), with timing in every mode and the clock window. The
copy is not a release. It shows that the router reaches the spare pins and
that a spare flop serves without a clock edit. What a fix may change, and
the trial's target, are in the integration notes (Release 1.4, Metal-only
fixes).
