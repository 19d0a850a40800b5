Readout slice interface
=======================

This is what is seen at the ports and registers of ``readout_slice``, fully
enough to verify the block from. Where two requests can meet on one address or
resource, the outcome is given, or the order is stated to be free.

Ports
-----

Bond side (north, clk_bond)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ===========================================================
port               dir width meaning
================== === ===== ===========================================================
clk_bond           in  1     500 MHz from the pixel die's timing generator
bond_valid         in  1     the beat on the bus is valid; one beat per clk_bond cycle
bond_code          in  192   lane k in bits 12k + 11 to 12k, cluster 16g + k of group g
bond_parity        in  16    even parity of lane k's code: ``^{bond_code lane k, bond_parity[k]} == 0``
bond_row_start     in  1     with a valid beat: beat 0 of a new cluster row
bond_frame_start   in  1     with a valid beat: beat 0 of row 0 of a new frame (implies a row start)
================== === ===== ===========================================================

There is no ready on the bond side. Beats that the slice cannot take are
dropped and counted (``DROP_COUNT``).

Raster side (south, clk_pix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ===========================================================
port               dir width meaning
================== === ===== ===========================================================
raster_valid       out 1     a raster beat is on the bus
raster_ready       in  1     the ISP takes the beat in this cycle when valid is high
raster_data        out 192   lane j in bits 12j + 11 to 12j: pixel x = 16t + j of the line
raster_frame_start out 1     first beat of a frame's first line
raster_line_start  out 1     beat 0 of a line
raster_line_end    out 1     beat 255 of a line
================== === ===== ===========================================================

A beat is transferred in a cycle where ``raster_valid`` and ``raster_ready`` are
both high. While ``raster_valid`` is high and ``raster_ready`` low, the data and
markers hold. Every output comes from a flop.

APB (west, pclk)
~~~~~~~~~~~~~~~~

================== === ===== ===========================================================
port               dir width meaning
================== === ===== ===========================================================
pclk               in  1     100 MHz APB clock
apb_psel           in  1     APB select
apb_penable        in  1     APB access phase
apb_pwrite         in  1     write when high
apb_paddr          in  12    byte address; bits 1:0 are ignored
apb_pwdata         in  32    write data
apb_prdata         out 32    read data, valid with apb_pready in a read's access phase
apb_pready         out 1     ends the access phase
apb_pslverr        out 1     with apb_pready: the access failed and had no effect
apb_irq            out 1     level interrupt: any enabled sticky status bit is set
================== === ===== ===========================================================

An access to the APB side's own registers ends in its first access cycle. An
access to a pixel-side register waits for the crossing: at the rated clocks,
and with clk_pix at 1,200 MHz, it takes four or five wait states (six or seven
pclk cycles). ``apb_prdata`` is zero outside a read's last access cycle.

Clocks, resets and test (west)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ===== ===========================================================
port               dir width meaning
================== === ===== ===========================================================
clk_pix            in  1     1,062.5 MHz (1,200 MHz in release 1.2) from the logic die's PLL
scan_clk           in  1     100 MHz tester clock, shift and pclk-domain capture
rst_pix_n          in  1     asynchronous reset of the clk_pix domain, active low
rst_bond_n         in  1     asynchronous reset of the clk_bond domain, active low
rst_apb_n          in  1     asynchronous reset of the pclk domain, active low
test_mode          in  1     0 in functional use
test_se            in  1     scan enable, with test_mode
test_occ_pix       in  1     capture: clk_pix domain gets its two pulses
test_occ_bond      in  1     capture: clk_bond domain gets its two pulses
test_si            in  16    scan chain inputs
test_so            out 16    scan chain outputs
================== === ===== ===========================================================

Scan chains 0 to 13 are in the clk_pix domain, 14 in clk_bond and 15 in pclk.
Their order and polarity are written out with the netlist. Each ``test_so`` bit
is gated by ``test_se`` in the routed netlist, so it is low whenever
``test_se`` is low.

Test protocol
~~~~~~~~~~~~~

``test_mode`` is static during a test and ``scan_clk`` idles low. The tester
changes ``test_se``, ``test_occ_pix``, ``test_occ_bond``, ``test_si`` and the
three resets only within 4.0 ns after a rising edge of ``scan_clk``, and samples
``test_so`` at least 4.0 ns before the next one.

* Shift. With ``test_se`` high, every domain is clocked by ``scan_clk``; the
  fast clocks do not reach the domains.
* Capture of a fast domain. ``test_occ_pix`` and ``test_occ_bond`` are set at
  least one ``scan_clk`` period before the pulse in which ``test_se`` falls, and
  held until ``test_se`` has risen again. ``test_se`` falls in the high phase of
  a ``scan_clk`` pulse; that pulse's falling edge closes the scan_clk gates.
  Within 16 ns after that falling edge, each fast domain whose ``test_occ_*`` is
  high gets exactly two pulses of its own clock, on consecutive edges, and no
  other pulse. The next ``scan_clk`` pulse is the one in which ``test_se``
  rises.
* Capture of the pclk domain. The pclk domain is clocked by ``scan_clk``
  whenever ``test_mode`` is high; its capture pulses are ``scan_clk`` pulses
  with ``test_se`` low, with both ``test_occ_*`` low.
* Back to shift. ``test_se`` rises in the high phase of a ``scan_clk`` pulse at
  least 16 ns after the closing edge; that pulse's falling edge opens the
  scan_clk gates, so shifting starts with the next pulse.
* In test mode the domain resets follow their ports directly and have no effect
  on the clock controllers. A reset may change in the same ``scan_clk`` period
  as ``test_se``.
* Functional ports. While ``test_se`` is high the bond bus, ``raster_ready``
  and the APB inputs may change at any time. For a capture the tester sets them
  within 4.0 ns after the rising edge of ``scan_clk`` in which ``test_se``
  falls, and holds them until ``test_se`` has risen again. Where the tester
  reads a raster or APB output in test mode, it samples it as it samples
  ``test_so``, at least 4.0 ns before a rising edge of ``scan_clk``.

Each clock controller samples the scan gate enable from ``test_se`` on the
falling edge of ``scan_clk``, takes it through a two-flop synchronizer on its
fast clock, and opens its fast gate for the second and third edges after the
synchronizer has seen it fall. The first capture pulse can therefore come three
fast periods after the falling edge, at the earliest 5.0 + 3 × 0.941 = 7.82 ns
after the rising edge in which ``test_se`` fell (clk_pix) or 5.0 + 3 × 2.0 =
11.0 ns (clk_bond). In the 1,200 MHz grade (release 1.2) the clk_pix pulse can
come at 5.0 + 3 × 0.833 = 7.50 ns. The times below count from the rising edge
of ``scan_clk`` at the port, after which the input changes. They are the
block's budgets in shift and capture, and the constraints hold them. The
column 1,200 MHz gives the grade's value where it differs.

=============================== ======== ========= ==================================================
input, to                       settled  1,200 MHz at the
=============================== ======== ========= ==================================================
test_se, every scan enable pin  7.82 ns  7.50 ns   first clk_pix capture pulse; the next shift edge
                                                   at 10 ns times a rise
test_se, the clock controllers  5.0 ns             falling edge that samples the scan gate enable
test_si, the chain heads        10 ns              next shift edge
a reset, its clk_pix domain     7.82 ns  7.50 ns   first clk_pix capture pulse
a reset, its clk_bond domain    11.0 ns            first clk_bond capture pulse
a reset, a domain on scan_clk   10 ns              next ``scan_clk`` edge
test_occ_pix, its controller    4.94 ns  4.83 ns   end of one clk_pix period after the change
test_occ_bond, its controller   6.0 ns             end of one clk_bond period after the change
a bond input, the receiver      11.0 ns            first clk_bond capture pulse (release 1.4)
raster_ready, clk_pix           7.82 ns            first clk_pix capture pulse (release 1.4)
an APB input, the pclk domain   10 ns              next ``scan_clk`` edge (release 1.4)
=============================== ======== ========= ==================================================

A reset changes at most 4.0 ns after the ``scan_clk`` edge, so counted from
its own change it has 3.82 ns to reach its clk_pix domain, and 3.5 ns in the
grade. ``test_occ_pix`` has one clk_pix period from its change, 0.941 ns, and
0.833 ns in the grade.

A select changes at least one ``scan_clk`` period ahead of the pulse in which
``test_se`` falls, so its scan gate enable falls 15.0 ns or more after the edge
that the select's row counts from, and the select has been settled at its
synchronizer for at least 9 ns. Its controller then sees the select before it
sees the enable fall, so a selected domain gets its two pulses and a deselected
one none.

Bond beats and rows
-------------------

The beat number counts from the last row start. A row is complete when beats
0 to 1,023 have all arrived. A row start before beat 1,023 ends the row short;
the missing words are read as stale (code 0, flagged). A beat past 1,023 is
dropped. After a reset of the bond domain, beats are dropped until a frame
start. Cluster rows are numbered from the frame start, 0 to 1,535. A frame may
end early with the next frame start, and rows past 2,047 wrap.

Raster stream
-------------

A cluster row leaves as four lines, ``cy`` = 0 to 3, of 256 beats each. Beat
``t`` of line ``cy`` carries pixels ``x = 16t`` to ``16t + 15`` of line
``4 × row + cy``. For each pixel:

* If the pixel is flagged and correction was enabled when its row closed, its
  code is the median of the codes of its three same-color neighbors in the
  cluster, at ``(cy, cx ^ 2)``, ``(cy ^ 2, cx)`` and ``(cy ^ 2, cx ^ 2)``, as
  stored, whatever their own flags.
* Otherwise it is the code as received.

A pixel is flagged when its code had a parity error, when an entry of the
defect table names it while the walker is active, or when its beat was lost
(stale word, code 0).

Rows leave in the order they were received. Within a frame, a row lost as a
whole is sent in its place as four lines of stale words (all codes 0 unless
corrected from other stale words, which also gives 0). Rows before the first
received row of a frame are sent the same way. A frame start beat that the
full FIFO drops passes its marker to the next beat that the slice keeps, so
every frame with a kept beat leaves as its own frame, with
``raster_frame_start`` on its row 0, and a frame lost as a whole is not sent
(release 1.4; in releases 1.0 to 1.3 two such lost frame starts can join the
next frame's rows to the open row of the frame before). After a pixel-domain reset the
slice waits for a frame start before it takes any entry.

With ``raster_ready`` held high and no beat lost, a row's 1,024 beats leave in
1,024 consecutive cycles, and its first beat leaves at most 32 clk_pix cycles
after the clk_bond edge that samples its last beat.

Defect table entries
--------------------

================ =================================================================
bits             content
================ =================================================================
31:30            ignored (write zero)
29:19            cluster row, ``y[12:2]``
18:15            pixel index ``{cy, cx}``, ``{y[1:0], x[1:0]}``
14:9             group, ``x[11:6]``
8                half, ``x[5]``: lanes 0 to 7 or 8 to 15
7:0              lane mask: bit j flags lane ``8 × half + j``, ``x[4:2] = j``
================ =================================================================

The key is bits 29:8. Each entry is stored with seven Hsiao check bits computed
over bits 31:0.

Registers
---------

Byte addresses on ``apb_paddr``; every register is 32 bits, unused bits read 0.
An access to an address not listed ends with ``apb_pslverr``. A write to a
read-only register has no effect and no error.

============ ================== ====== ==========================================================
address      name               side   access and meaning
============ ================== ====== ==========================================================
0x000        ID                 APB    RO 0x5244_0101 (0x5244_0100 in release 1.0), with the revision code in [7:0]
0x004        IRQ_ENABLE         APB    RW [7:0], reset 0: enables of STATUS[7:0] onto apb_irq
0x100        CONTROL            pixel  RW [0] walker_enable (reset 0), [1] correction_enable (reset 1)
0x104        STATUS             pixel  [7:0] sticky, write 1 to clear; [18:16] read-only
0x108        TABLE_COUNT        pixel  RO [12:0] entries loaded, 0 to 4,096; any write sets it to 0
0x10C        TABLE_DATA         pixel  W: append an entry; R: the entry at TABLE_INDEX, then index + 1
0x110        TABLE_INDEX        pixel  RW [11:0], reset 0: read index for TABLE_DATA
0x114        ECC_INJECT_DATA    pixel  RW [31:0], reset 0: flipped in the stored data bits of each table write
0x118        ECC_INJECT_CHECK   pixel  RW [6:0], reset 0: flipped in the stored check bits of each table write
0x120        PARITY_COUNT       pixel  RO [15:0]: codes with a parity error in the beats that the walker takes; any write clears
0x124        DROP_COUNT         pixel  RO [15:0]: bond beats dropped; any write clears
0x128        STALE_COUNT        pixel  RO [15:0]: stale words sent; any write clears
0x12C        SKIP_COUNT         pixel  RO [15:0]: table entries skipped behind the stream; any write clears (release 1.4: entries that a seek proves behind count too, double-bit ones included, at up to three a cycle after it)
0x130        CORRECTED_COUNT    pixel  RO [23:0]: pixels that the median replaced in the last frame sent
============ ================== ====== ==========================================================

Counters saturate at 65,535, and CORRECTED_COUNT at 16,777,215. Release 1.0
answered an access to 0x130 with ``apb_pslverr``.

STATUS bits:

===== ===================== ==================================================================
bit   name                  set by
===== ===================== ==================================================================
0     parity_error          a code with a parity error in a beat that the walker takes
1     dropped_beat          a bond beat dropped (FIFO full, long row, or waiting for a frame start)
2     short_row             a row closed before its beat 1,023
3     long_row              a beat past 1,023 dropped
4     stale_word            a stale word sent, lost rows included
5     skipped_entry         a table entry skipped behind the stream
6     uncorrectable_entry   a table entry read with a double-bit error, and skipped; it sets this bit only, not
                            skipped_entry or SKIP_COUNT. The entry is skipped, and the bit set, as soon as it reaches
                            the head of the active walker's queue while a beat waits, whatever its key, so also
                            when the stream never reaches its key. A TABLE_DATA read never sets it. In release 1.4 a
                            seek (specification, Defect walker) passes such an entry in one of two ways. Below the
                            last entry that it proves behind, the entry counts in SKIP_COUNT and skipped_entry and
                            does not set this bit. Between that entry and the one where the queues restart, it is
                            skipped as at the head and sets this bit. A run that a seek keeps past the
                            restart is passed later without a read: the walk's pass sets this bit, and a later
                            seek counts the run as above. A seek's read of an entry sets no bit
7     pixel_reset           a reset of the clk_pix domain (reset value 1)
16    walker_active         RO: the walker's effective state
17    table_full            RO: TABLE_COUNT is 4,096
18    bank_clear            RO: the banks are being cleared after a reset
===== ===================== ==================================================================

Sticky bits and counters are reset by a pixel-domain reset only (``pixel_reset``
is set by it).

Revision code
~~~~~~~~~~~~~

Bits 7:0 of ID are the revision code. From release 1.4 on each of these bits
is drawn from a tie cell with a tie of the other value beside it, so a fix
made in the metal and via layers alone can change any of them, and firmware
can tell such a fix from the layout that it was made on. Bits 31:8 are part
of the logic and change only with a new layout. In releases 1.0 to 1.3 no bit
of ID can be changed by metal alone. Release 1.4 returns 0x5244_0101, as
releases 1.1 to 1.3 do, so the ID does not tell those releases apart.

Corrected count
~~~~~~~~~~~~~~~

CORRECTED_COUNT lets firmware check, frame by frame, that correction is
applied. A pixel counts when the median replaced it in the raster stream: it
was flagged by the defect table or by a parity error, and its row's latched
correction enable was set. It counts whether or not the median differs from
its own code. Pixels of stale words and of lost rows are flagged too, but they
do not count, since STALE_COUNT covers them.

A frame's count covers the beats from one frame start beat up to the next, in
stream order. The register takes it when the next frame's first beat is loaded
into the two-entry output buffer, and holds it until the frame after that.

* A beat's pixels enter the running count at the clk_pix edge after the edge
  that loads the beat into either entry of the output buffer.
* The register takes the running count at the clk_pix edge after the edge that
  loads the next frame's first beat into the output buffer. That is no later
  than the edge at which the port transfers that beat with
  ``raster_frame_start``. It is earlier when the beat waits in the buffer for
  ``raster_ready``.
* With ``raster_ready`` high, the register changes at the edge that transfers
  the frame start beat at the port.
* Both counts saturate at 16,777,215. A frame of 1,536 rows holds 25,165,824
  pixels, but a full table names at most 32,768 of them, so only parity errors
  on about two thirds of a frame reach the limit.
* A write has no effect and ends without an error.
* A read returns the held count as it stands at one clk_pix edge between the
  read's setup cycle and its ``apb_pready``, all 24 bits from that edge.

The count shows that the correction select was taken for the expected number
of pixels. It does not show that the median value is right, nor that the flags
fall on the right pixels, and a pixel that fails after the table is loaded is
never flagged, so it never counts. The register holds the count of the last
frame that the next frame's first beat has closed. The last frame of a stream
is therefore reported only when a further frame starts.

Table access
~~~~~~~~~~~~

A write to TABLE_DATA appends the written entry at index TABLE_COUNT and
increments TABLE_COUNT. It ends with ``apb_pslverr`` and has no effect when:

* the walker is active (STATUS.walker_active),
* TABLE_COUNT is 4,096, or
* TABLE_COUNT is not 0 and the key is not above the key of the last entry
  appended, as written.

A read of TABLE_DATA returns the corrected 32 data bits of the entry at
TABLE_INDEX and increments TABLE_INDEX (wrapping at 4,096). It ends with
``apb_pslverr`` while the walker is active. A write to TABLE_COUNT sets it to 0
and ends with ``apb_pslverr`` while the walker is active. Table contents survive
every reset; TABLE_COUNT returns to 0 on a pixel-domain reset, so the table must
be loaded again. TABLE_INDEX is read and written whatever the walker's state.

Walker enable
~~~~~~~~~~~~~

Clearing CONTROL.walker_enable makes the walker inactive at once: from the next
beat that it takes, no table flags are applied, and table accesses are
accepted as soon as STATUS.walker_active reads 0 (the same access that cleared
the bit completes first). Setting the bit makes the walker active at the next
beat that starts a frame (a frame start, or a frame bit that differs from the
previous beat's), from entry 0 of the table. Until then, table accesses
are still accepted; a table write that completes before the frame start beat
is taken is used by that frame.

Correction enable
~~~~~~~~~~~~~~~~~

CONTROL.correction_enable is latched for a row when the row closes. A change
applies to the rows that close after the write completes; a row already closed
keeps its value.

Collisions and their outcome
----------------------------

================================================== ============================================================
case                                               outcome
================================================== ============================================================
table write while the walker reads the tables      refused with apb_pslverr; the walker owns the tables while active
table write and a walker enable in flight          writes are serialized through the one crossing: the order
                                                   of the APB accesses is the order of effect
APB access to a pixel register during a pixel      ends with apb_pslverr and no effect
reset
APB access in flight when a pixel reset asserts    order free: it either completes before the reset, or ends with
                                                   apb_pslverr; a reset clears all pixel registers in either case
APB access to a pixel register that starts within  order free: it ends with apb_pslverr and no effect, or it is
12 pclk cycles after rst_pix_n rises               served; it never hangs. A later access is served
APB access in the first cycle after rst_bond_n     taken normally
rises
APB access in the first cycle after rst_apb_n      taken, with one wait state when its setup cycle ends at the
rises                                              first rising edge of pclk after the rise
FIFO full when a beat arrives                      the beat is dropped; DROP_COUNT and dropped_beat count it
row ends while the read side still sends the       the next row's entries wait in the FIFO; beats that overflow it
other buffer                                       are dropped and later read as stale words
configuration written mid-frame                    walker enable as above; correction enable per closed row;
                                                   IRQ_ENABLE at once
status bit set and cleared in the same cycle       the set wins; the bit stays 1
counter incremented and cleared in the same cycle  the clear wins: the counter reads 0 and that cycle's
                                                   increment is lost
read of CORRECTED_COUNT while it takes a new       order free: the read returns the previous frame's count or
frame's count                                      the new one, all 24 bits of the same frame
pixel-domain reset in mid-frame                    both counts return to 0 and the partial frame is never
                                                   reported; the first frame after the reset is sent whole, and
                                                   CORRECTED_COUNT reads 0 until the next frame's first beat
                                                   follows it
correction enable written between two rows         each row counts by its own latched enable: rows that close
                                                   after the write completes count by the new value
walker disabled in mid-frame                       table flags stop from the next beat that the walker takes;
                                                   later pixels count only for parity errors, so that frame's
                                                   count is below the table's prediction
================================================== ============================================================

Resets
------

Each reset acts on its own domain only, asserts asynchronously and releases
after two edges of its domain's clock. In test mode the ports act directly.

* rst_bond_n. The bond receiver drops every beat while in reset and, after it,
  until a frame start. Both FIFO pointers are reset, so entries not yet read are
  lost. A beat sampled at the first clk_bond edge after ``rst_bond_n`` rises is
  ignored and not counted; from the second edge on, beats are dropped and
  counted until a frame start. Drops that no entry has carried yet are lost
  and not counted. The pixel side keeps its state: its open row is closed by
  the next frame's first entry (a short row), and that entry rewinds the
  defect walker to the table's first entry, also where the walker had
  rewound for an entry that the reset took out of the FIFO.
* rst_pix_n. The raster port holds ``raster_valid`` low. Both FIFO pointers are
  reset. Every pixel register returns to its reset value, STATUS.pixel_reset is
  set, and an APB access to a pixel register ends with ``apb_pslverr``. An
  access whose setup cycle ends at one of the first 12 rising edges of pclk
  after ``rst_pix_n`` rises either ends with ``apb_pslverr`` and has no
  effect, or is served (the order is free). It is never left without
  ``apb_pready``. A later access is served. After the release, the banks are
  cleared for 256 cycles, and entries are then discarded until one with a
  frame start. The beats lost around the reset and the entries discarded
  after it may or may not count in DROP_COUNT and dropped_beat. Their parity
  errors are not counted.
* rst_apb_n. IRQ_ENABLE returns to 0 and an access in flight is abandoned with
  no response. The pixel side and the defect table are untouched.

Interrupt
---------

``apb_irq`` is high while ``STATUS[7:0] & IRQ_ENABLE[7:0]`` is not zero, seen
through two-flop synchronizers in pclk. It falls within four pclk cycles after
the status bits are cleared. During a pixel-domain reset the synchronized
status reads ``pixel_reset`` only.
