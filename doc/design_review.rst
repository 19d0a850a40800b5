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

Review of the signed-off layout
-------------------------------

The constraints, mode settings and hand-off views of run route04 were read
against the requirements, looking for settings under which sign-off passes
while the tester or chip integration would fail. The specification's limits
changed with it. Run route05 is the sign-off run under the changed limits,
and run route07, release 1.0, rebuilt its layout and passed again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - test_se is held by case analysis in every mode, so its tree to 8,824
       scan enable pins has no delay bound and no slew check. A far pin still
       high at the first capture pulse takes its scan input.
     - serious
     - The interface's test protocol derives the time that test_se has in
       capture, 7.82 ns from the scan_clk edge (the falling edge at 5.0 ns and
       three clk_pix periods). test_se is timed from the scan_clk edge at the
       port in shift and capture, every scan enable pin is bounded to 7.82 ns
       in capture, and case analysis stays only at the controllers'
       synchronizers. A three-level buffer tree replaces a chain of slew
       buffers 18 deep and 2.3 ns long.
     - route05: worst paths by class (scan enable: endpoints, tightest path,
       tree insertion and slew); sign-off slack and electrical in shift and
       capture
   * - S2
     - Scan-in hold counts from the mean scan_clk arrival, about 289 ps after
       the port edge, so chain 0's head has about -160 ps of real hold slack.
     - serious
     - test_si, test_so and test_se count from the scan_clk edge at the port
       (input and output delays on scan_clk with no reference register). Hold
       repair pads each chain's head and the scan enable tree's root.
     - route05: worst paths by class (scan in, hold at FF); sign-off hold in
       shift and capture at SS and FF
   * - S3
     - The timing models come from the func constraints only, with no
       scan_clk arcs, so the top can check neither scan-in hold nor test_so
       setup nor the test-mode resets.
     - serious
     - ``make views`` writes a model for each mode and corner, and the
       integration notes say which covers which check.
     - route05 views; sign-off rebuilt check on the committed models
   * - S4
     - The test-mode reset bound of 6.0 ns assumes that the next scan_clk
       edge captures. In capture the first clk_pix pulse comes 3.8 ns after a
       reset change at 4.0 ns.
     - serious
     - Each reset is bounded to the first edge that can clock the domain it
       reaches: 3.82 ns into clk_pix, 7.0 ns into clk_bond and 6.0 ns into a
       domain on scan_clk, all from the change. The written reason says so.
     - route05: worst paths by class (test-mode resets, 631 endpoints)
   * - S5
     - A select that changes with test_se and arrives 2.0 ns later can meet
       its controller after the scan gate enable has fallen, so a selected
       domain gets no pulse or a deselected one pulses. The controller bench
       accepted 0 or 2 pulses.
     - serious
     - The selects are set at least one scan_clk period before the pulse in
       which test_se falls and held until it rises, so they are settled 9 ns
       before the enable falls. The controller simulation expects exactly two
       pulses in a selected domain and none in the other.
     - controller simulation (cases capture_pix, capture_bond, capture_both
       and select_latest); route05: worst paths by class (capture selects)
   * - s6
     - The bond late budget adds the tree's mean insertion, about 139 ps of
       pessimism that the limit no longer has.
     - minor
     - The late budget is 900 ps from the clk_bond edge at the port.
     - route05: worst paths by class (bond inputs); sign-off sdc
   * - s7
     - Only the overall worst setup and hold paths are recorded, not the
       known risks.
     - minor
     - ``make path-classes`` lists each class's worst setup at SS and hold at
       FF with its endpoints, depth and largest step.
     - route05 record and the README's table
   * - s8
     - The integration notes still say that the flow ends at placement.
     - minor
     - Rewritten for the routed block.
     - integration notes
   * - s9
     - The planned size was about 50,000 cells, while the block places about
       40,000 at READ_WINDOW 3.
     - minor
     - The specification gives about 40,000 placed cells as the planned size;
       the size limit is 80,000.
     - route05 cell count

The limits changed in four places, each covered as below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - limit
     - change
     - covered by
   * - bond_* budgets
     - count from the clk_bond edge at the port, 0.1 to 0.9 ns
     - route05 sign-off sdc and slack; s6 above
   * - test_si*, test_so*, test_se in shift and capture
     - count from the scan_clk edge at the port, 0 to 4.0 ns
     - route05 sign-off sdc and slack; S1 and S2 above
   * - cells
     - 80,000, twice the planned 40,000
     - route05 sign-off design figures; s9 above
   * - die_area_um2
     - at most 68,200 µm², the outline that 53% starting utilization gives
     - route05 sign-off goals
