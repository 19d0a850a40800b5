Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan. Each finding below has its failing case,
the fix made in the specification, and the test or run that covers it. A
finding whose covering run has not been made yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One entry per pixel: a beat with 16 defects holds the FIFO for 8 cycles;
       a dead line overflows the FIFO and a 256-pixel segment at a row's end
       breaks the 32-cycle latency.
     - serious
     - An entry names a half beat with an 8-bit lane mask; a beat has at most
       two entries, in different tables, taken in one cycle.
     - bench run ``dense_defects`` (dead line on cy 3, segment at a row's end,
       16 defects in one beat; prints row_latency_cycles, checks no drop)
   * - R2
     - A dropped beat 1023 or row-start beat shifts the row or frame.
     - serious
     - Every FIFO entry carries beat, row and frame bit; rows close on beat 1023
       or another row's first entry; stale words are detected by a fill tag.
     - bench runs ``overflow`` and ``rows``
   * - R3
     - Disabling the walker waits for a frame start that may never come, so
       table reloads fail with the sensor stopped.
     - serious
     - Clearing the enable acts at once, setting it waits for a frame start;
       table access is accepted while the effective state is clear.
     - bench run ``table_reload`` (sensor stopped and running)
   * - R4
     - Control held in two domains disagrees after a reset of one.
     - serious
     - Control, status and counters live on the pixel side only; a sticky
       status bit records a pixel-side reset.
     - bench run ``resets``
   * - R5
     - Case analysis makes an ICG enable constant, so the timer passes no edge
       and every register of the domain is unclocked.
     - serious
     - Each gate's enable comes from a flop of the controller.
     - CI placement run in every mode (unconstrained endpoints fail it) and
       ``signoff run --early``
   * - R6
     - The clk_pix insertion window does not close with a stock tree and RVT
       controller cells.
     - serious
     - Macros at 300 ± 15 ps, flops at 325 ± 20 ps, controller budgeted at
       70 ps in LVT or SLVT, tree in LVT/SLVT on M5 and M6, controller flops
       balanced into the window.
     - insertion and skew report per domain and mode on the routed database
       (make clock-report); run route01: flops 304 to 326 ps, macros 269 to
       304 ps, under the floor, so a trim after routing followed
   * - R7
     - The FIFO row does not fit above a bank quad (226 µm against 220 µm).
     - serious
     - FIFO row over the west band above the tables.
     - floorplan check in CI
   * - R8
     - A 24 µm quad channel is too narrow for the window slots and median lanes.
     - serious
     - 40 µm between bank edges, 30 µm of rows.
     - floorplan check in CI and global routing with no overflow (route01,
       route02)
   * - m1
     - READ_WINDOW = 1 gives about 1,536 cycles a row.
     - minor
     - Range 2 to 3; no bubble between groups, lines or rows.
     - bench run ``workload`` (FIGURE row_cycles at most 1,024)
   * - m2
     - Raster pins in bus order cannot align with both quads.
     - minor
     - Pins in bus order; lanes interleave in the south band.
     - floorplan check in CI (pin order)
   * - m3
     - A correction enable changed at the walker's frame start splits the last
       row of the previous frame.
     - minor
     - Latched per buffer at row close.
     - bench run ``workload`` (enable changed mid-frame)
   * - m4
     - One entry far ahead makes the walker skip every later entry.
     - minor
     - A table write whose key is not above the previous one is refused.
     - bench run ``table_order``
   * - m5
     - "Mirrored in x" was ambiguous for the bank orientations.
     - minor
     - Each bank's orientation is named (MY, R180, R0, MX).
     - floorplan check in CI (macro orientation)
   * - m6
     - With one entry per pixel a stall needed a third comparison.
     - minor
     - Two comparisons suffice under R1's fix.
     - bench run ``dense_defects``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Bond inputs timed from the mean clock arrival hide a hold failure: data
       may change 100 ps after the clk_bond port edge while the registers sample
       about 300 ps later.
     - serious
     - Bond inputs are timed against the clk_bond edge at its port, with the
       tree propagated, and padded for hold at both corners.
     - bond input constraints in every mode's SDC; hold at FF and SS at
       sign-off, run route02: +7.6 ps worst
   * - S2
     - The one-bit row parity in bank words always matches in a buffer (rows
       10, 12, 14 share their low bit), so lost beats leave old pixels unflagged.
     - serious
     - A 16-bit fill tag per row in bits 223:208, a reserved tag for cleared
       words, and a bank clear after a pixel-domain reset.
     - bench run ``overflow`` (a row cut short by the full FIFO, whose buffer
       last held a row of the same low bit)
   * - S3
     - After a bond-only reset the rest of the frame carries wrong row numbers,
       so the walker misapplies the table.
     - serious
     - After a bond reset, beats are dropped until a frame start; a frame start
       starts a new frame on the pixel side whatever the frame bit.
     - bench run ``resets`` (bond reset mid-frame)
   * - S4
     - A cluster row lost as a whole shifts the rest of the frame by four lines.
     - serious
     - Lost rows within a frame, and before a frame's first received row, are
       sent as stale lines.
     - bench run ``overflow`` (ready held low across two rows)
   * - S5
     - After dropped beats the walker lags at two entries a beat and leaves
       known defects uncorrected for about 57 beats.
     - serious
     - While the head entry is behind the beat, the beat is held in the FIFO and
       two entries are skipped each cycle.
     - bench run ``overflow``: 80 entries on beats that the full FIFO drops,
       then a dead segment on the first 40 beats received after the gap, all
       corrected, with SKIP_COUNT exact
   * - S6
     - A reset held low in test mode opens the fast gate, so the free-running
       clock reaches the chains in shift and capture.
     - serious
     - The controller has no reset: the fast gate is open in func only, and
       test mode ignores the domain reset.
     - controller simulation with resets low in shift and capture
