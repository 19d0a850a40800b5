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

Review of release 1.0 and of the plan for release 1.1
-----------------------------------------------------

Release 1.0 (run route07) was read against the requirements, and the plan for
the corrected-pixel count was read by a reviewer with the requirements, the
plan and the released documents and RTL. Nothing was run for that review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - r1
     - The requirements list ECO scripts among the deliverables, and the project
       has none.
     - serious
     - Release 1.1 is made as a functional ECO on release 1.0's routed database,
       by the scripts of eco/.
     - ``make eco`` and the ECO's sign-off, run eco04
   * - r2
     - Hold at FF is +5.4 ps, because the macro clock branches are trimmed after
       hold repair has run.
     - minor
     - A hold pass after the last clock change belongs in the next layout that
       is built anew. The ECO keeps every cell of release 1.0, so the path is
       unchanged, and the ECO may not end below +5.4 ps.
     - ECO sign-off slack, run eco04
   * - r3
     - The block takes 2.93% of the 3% IR limit, which leaves the top almost
       nothing.
     - minor
     - The integration notes give the block's share of the limit for both
       releases.
     - integration notes, Power
   * - E1
     - A pixel that fails after the table is loaded has good parity and no
       entry, so it is never flagged, replaced or counted.
     - minor
     - The count checks that correction is applied as predicted. Finding new
       defects needs another measurement. The interface says what the count
       does not show.
     - interface, Corrected count
   * - E2
     - The pick stage ORs the stale bit into the flag, so a table pixel of code 0
       and a stale word look alike at the median. Counting at the transfer edge
       starts at raster_ready, 470 ps into the cycle.
     - serious
     - One stale bit per bank column at the pick stage, a mask of counted lanes
       beside ``pixel_data``, and an event register at the output buffer's
       load, whose ready is a flop, added a cycle later.
     - bench run ``corrected_count`` (stale words and lost rows); ECO sign-off
       slack
   * - E3
     - A second flat synthesis renames cells far from the edit, so two
       syntheses cannot be compared cell by cell.
     - serious
     - The new registers' cones are copied from the patched synthesis up to
       release 1.0's registers, named cells and ports, and the terms that
       change release 1.0's logic are synthesized on their own and added.
     - ECO sign-off equiv and frozen; the equivalence check of the ECO's
       netlist against the patched RTL
   * - E4
     - New flops change the netlist and the clock tree, and a moved or removed
       start cell fails the frozen placement.
     - serious
     - Start cells are locked during placement and may not be sized or removed
       by repair. The ECO's own configuration keeps ports, pins, pin order,
       outline and placement, with goals on added cells, moved cells and
       rerouted nets.
     - ECO sign-off frozen and goals
   * - E5
     - A new flop on the pixel controller's free-running branch would shift on
       clk_pix in shift mode, and only a routed shift simulation would see it.
     - serious
     - New flops take new leaf buffers under the parents of release 1.0's gated
       leaves. The floorplan and scan check holds every scan flop's clock to its
       domain's gated root, and the netlist controller simulation counts the
       edges at every flop.
     - ``make check-floorplan`` and its self-test; ``make
       controller-netlist-sim`` and its self-test, on the ECO's netlist
   * - e6
     - A 16-bit count of a full table saturates within two frames, and a read
       followed by a clear loses counts.
     - minor
     - The count is per frame, 24 bits, taken at each frame start.
     - bench run ``corrected_count`` (saturation)
   * - e7
     - The ECO changes the scan chains and the clock report, so release 1.0's
       views no longer describe it.
     - minor
     - Release 1.1's views are committed in views/1.1, with rebuilt entries in
       the ECO's configuration.
     - ECO sign-off rebuilt
   * - e8
     - The ECO's design description names patched files under build/, which a
       clean checkout lacks.
     - minor
     - Every target that reads the copy applies the patches first, CI's
       included.
     - CI (``make eco-check-function``)

Fault hunt of release 1.1
-------------------------

Before the RTL patch was written, one reviewer who had no part in the change
was given only the requirements, the specification and the change, and asked
to break it. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The held count carries no frame number, so a stuck load enable or a read
       in the frame after a walker enable cannot be told from a good frame.
     - serious
     - None in the register: the change defines CORRECTED_COUNT as [23:0] and
       nothing else may change. The integration notes tell firmware to pair
       its reads with the frames it knows from the ISP and to compare only
       frames that start after a configuration change has settled.
     - integration notes, Corrected count
   * - F2
     - The count is taken beside the correction select, so a stuck select of
       one lane's multiplexers leaves pixels uncorrected while they still
       count.
     - serious
     - The counted bit uses the same select expression as the lane's data, but
       synthesis may build it apart, so the RTL cannot promise to share the
       gate. The interface says that the count shows the select was taken, not
       that the median value is right.
     - interface, Corrected count
   * - F3
     - The write side's description says that beat markers are not used, so a
       frame after a bond reset that keeps its frame bit would start no frame.
     - serious
     - A documentation fault: release 1.0's RTL takes a frame start marker as a
       new frame whatever its frame bit. The specification now says so.
     - bench run ``resets`` (bond reset, frame start with the same frame bit)
   * - F4
     - PARITY_COUNT and STALE_COUNT are cumulative and counted elsewhere in the
       pipeline, so a per-frame prediction cannot be formed from them.
     - minor
     - None: the counters are unchanged by the change. Firmware predicts from
       the table and compares exactly on frames without parity errors or stale
       words.
     - integration notes, Corrected count
   * - F5
     - Flags on the wrong pixels give the same count.
     - minor
     - The interface narrows the claim: the count does not show that flags fall
       on the right pixels.
     - interface, Corrected count
   * - F6
     - The last frame of a stream is reported only when another frame starts.
     - minor
     - Stated in the interface.
     - interface, Corrected count
   * - F7
     - The cell estimate of about 250 was low, and the saturation sentence named
       a full table, which gives at most 32,768 pixels.
     - minor
     - The specification gives the ECO's real count, and the interface says
       that only parity errors on about two thirds of a frame saturate it.
     - specification, Corrected count; bench run ``corrected_count``
       (saturation by parity-error rows)
   * - F8
     - The update time was stated as a second edge after the beat enters the
       buffer, which is off by one when the beat goes to the spare entry.
     - minor
     - The interface counts from the edge that loads the beat into either
       entry.
     - bench run ``corrected_count`` (read as the count changes)
   * - F9
     - The window of a read that meets an update was not defined.
     - minor
     - A read returns the held count at one clk_pix edge between its setup
       cycle and apb_pready.
     - bench run ``corrected_count`` (read as the count changes)
   * - F10
     - PARITY_COUNT does not say whether codes of dropped beats count.
     - minor
     - None: release 1.0's counter is unchanged by the change and outside it.
     - not covered
   * - F11
     - New flops on release 1.0's leaves raise their insertion and slew, and
       stitching by location can unbalance the chains.
     - minor
     - New flops take leaf buffers of their own, and the chains take them by
       quota, so that every clk_pix chain holds 593 or 594 flops.
     - ECO sign-off clocks; ``make check-floorplan`` on the ECO's layout

Plan for release 1.2, the 1,200 MHz grade
-----------------------------------------

These findings are on the plan for the 1,200 MHz grade (specification,
Release 1.2, the 1,200 MHz grade). The last column gives the check that covers
each and what it found on the grade's layout, run grade04 (its record in
runs/ has the figures; run grade03 found the same on the working tree).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Every constraint and flow file of release 1.0 is locked, so a grade
       parameter in them fails the lock of releases 1.0 and 1.1. Deriving
       release 1.0's bounds from the period would also change its figures,
       since it holds its capture bounds as rounded literals (7,823.5 ps,
       where 5.0 ns plus three periods is 7,823.528 ps), and its resolved SDC
       views would no longer match.
     - serious
     - Release 1.0's files stay locked and untouched. The grade has its own
       constraint set, with the period and every bound derived from it in one
       file, and a flow configuration that includes the release's and
       overrides it.
     - sign-off lock and rebuilt checks of releases 1.0 and 1.1 in ``make
       signoff``; sign-off sdc and exceptions checks of readout_slice_1200.
       All pass, and release 1.0 rebuilds byte for byte.
   * - G2
     - The core is sized from a 53% start and the synthesized area, and the
       pins are placed from the die edges, so a new synthesis at 833.3 ps moves
       the outline and every pin and fails the frozen check. Pinning the die
       instead fails the floorplan check, which asks for a start of 53 ± 1%.
     - serious
     - The grade's floorplan sets release 1.0's die and core explicitly, and
       its floorplan check holds that outline. Its start and routed
       utilization are reported against release 1.1's.
     - floorplan check of the grade (``make GRADE=1200 check-floorplan``);
       sign-off frozen check of readout_slice_1200 (ports, pins, pin order,
       outline). Both pass, and the outline check failed once on a die given
       0.53 µm short. Start 53.2% and routed 55.5%, against 53.1% and 55.4%
       in release 1.1.
   * - G3
     - Besides the Gray pointers and the capture select, the FIFO write
       reset, the register request, the reset assertion, the request fields,
       the capture scan enable (7.82 to 7.5 ns) and the test-mode resets into
       clk_pix (3.82 to 3.5 ns) follow the period. A scan enable pin reached
       at 7.6 ns would pass a bound left at 7.82 ns, although the first launch
       pulse comes at 7.5 ns. Both controller simulations judge half periods
       against 470.6 ps.
     - serious
     - All nine bounds are derived from the period in one file of the grade's
       constraints, and the bench and every simulation run at 833.3 ps.
     - sign-off sdc and exceptions checks of readout_slice_1200; controller
       simulations at 0.833333 ns (``PIX_PERIOD_NS``), on the grade's netlist
       too; sign-off bench and gatesim of readout_slice_1200 at 0.833333 ns.
       All pass.
   * - G4
     - The worst macro input runs 16 cells from the walker queue to the FIFO's
       read address, +111.2 ps in release 1.1 (eco04) and about +3 ps at
       833.3 ps. Pulling the queue toward the tables' outputs, the lever for
       the SEC-DED path, moves it away from the FIFO row, and the macros are
       clocked about 25 ps ahead of the flops for their hold, where the class
       has +7.2 ps at FF.
     - serious
     - The macro inputs have a lever of their own: the queue between the
       table read pins and the FIFO row, or a registered read address within
       the cycle goals. Setup at SS and hold at FF of each macro input are
       judged together.
     - worst paths by class of the grade (``make GRADE=1200 path-classes``,
       macro inputs at SS and FF together); sign-off slack of
       readout_slice_1200. Synthesis and repair at 833.3 ps left the macro
       inputs +103.1 ps at SS, so neither lever was needed. The first layout
       read +6.4 ps at FF there, and after the hold pass +118.3 ps and
       +15.7 ps.
   * - G5
     - The current grows about 15% at the grade's power, so release 1.0's grid
       would read about 3.4% on VDD and 3.2% on VSS. The supply points sit on
       release 1.0's M9 strap centers, so M9 can only widen about them, and
       the DRC deck holds the M5 to M8 via stacks to six rows of cuts, so
       wider M8 straps add no cuts.
     - serious
     - An IR trial of release 1.0's layout at the grade's power comes first.
       The drop is won back with the M8 pitch, the M5 and M6 straps and the M2
       to M5 vias near the FIFO row, and the specification sets the block's
       share of the 3% before the grid is drawn.
     - IR trial and sign-off ir of readout_slice_1200, with the share as a
       goal. The trial read 3.19% and 3.02%, 9% above release 1.1. The M8
       pitch raised the drop on VDD in its trial and was left out. The grid
       has M5 straps at half the pitch and M8 and M9 straps at 2.0 µm on the
       same centers: 1.81% and 1.79% against the 2.5% share.
   * - g6
     - The scan_clk branch reaches the pclk domain's flops over 132.5 ps in
       shift (route07), above the 80 ps per domain.
     - minor
     - The grade's trees balance it, and the clock report gives the skew of
       every domain in every mode.
     - clock report of the grade (``make GRADE=1200 clock-report``). The
       132.5 ps came from the two clock controllers' scan-enable flops,
       which scan_clk clocks ahead of every tree. The pclk domain's flops
       span 1.5 ps under scan_clk. The report lists the controllers' flops
       apart and holds 80 ps in each domain, and passes.
   * - g7
     - ``raster_ready`` falls to about -5 ps at 833.3 ps and has no placement
       lever left, since its registers already sit above the south pins.
     - minor
     - Its registers are clocked about 20 ps later, near 345 ps and inside
       the window, which moves margin from the raster outputs to ready. Its
       hold at FF is judged with it.
     - clock report of the grade; worst paths by class of the grade
       (raster_ready and raster outputs at SS and FF); sign-off slack and
       clocks of readout_slice_1200. The lever was not used: ``raster_ready``
       closed at +57.5 ps on the flow's parasitics and is the sign-off's
       worst setup path at +61.0 ps, with the registers at the clk_pix mean.
   * - g8
     - The clock trim runs after detailed routing, so a hold pass after it
       needs another routing pass, which must not change the clock again.
     - minor
     - The hold pass runs after the last clock change, on a fresh clock
       report, and the clock nets stay fixed in the routing pass that
       follows.
     - clock report of the grade before the hold pass; sign-off slack of
       readout_slice_1200 (hold at FF). The route stage stops if the
       trimmed tree leaves the window. The pass added 358 buffers and routed
       682 nets again, and hold at FF is +12.2 ps against release 1.1's
       +5.4 ps.

Review of the grade's specification
-----------------------------------

One reviewer was given only the requirements, the specification and the change
that added the grade's section, and hunted faults in it. The rows below hold
each finding, what we did and what covers it. Figures are those of run
grade04.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - The grade's port budgets, insertion target and uncertainty carry the
       1,062.5 MHz product's figures over to another ISP and PLL.
     - serious
     - None in the design. The grade's limits are the specification's, in
       its locked limits file, with clk_pix at 833.333 ps and the port
       budgets in ps. A 1,200 MHz ISP with other budgets needs new limits.
     - sign-off sdc check of readout_slice_1200 against those limits; the
       integration notes name the budgets that the top must keep
   * - H2
     - One worst path per class hides how many endpoints fall below the
       period's 107.8 ps, and the bank read into the window slots is not
       named. Minimum period and pulse width at 416.7 ps are not covered.
     - serious
     - None needed. Every endpoint is timed by sign-off, which passes in
       every mode and corner (setup +61.0 ps). The bank read into the
       transpose registers has +210.8 ps at SS on the flow's parasitics, and
       sign-off's pulse-width and minimum-period checks pass (macro read
       clock +0.68 ns).
     - sign-off slack of readout_slice_1200 (setup, hold, pulse width,
       minimum period, gating in every mode and corner); worst paths by class
   * - H3
     - Clocking the raster registers 20 ps later would take hold on
       ``raster_ready`` below zero at FF and leave 5 ps to the 350 ps limit.
     - serious
     - The lever was not used. ``raster_ready`` closed with the registers at
       the clk_pix mean: +61.0 ps at SS, and +10.3 ps hold at FF on the
       flow's parasitics.
     - sign-off slack; worst paths by class of the grade
   * - H4
     - Nothing re-checks setup after the clock trim and the hold pass.
     - serious
     - Sign-off times the final layout, after both, in every mode and corner.
       The hold pass holds every cell and clock net, so it only adds buffers
       on hold paths.
     - sign-off slack of readout_slice_1200 (setup +61.0 ps at SS)
   * - H5
     - The IR share is only a goal, the top's 0.5 points are not derived, and
       the trial ran on release 1.1's Vt mix.
     - serious
     - A goal that misses fails sign-off, and the locked limit of 3% cannot
       be set twice in the configuration. The top's share rests on the chip's
       own analysis, which the integration notes ask for. The grade's own
       drop was measured on its final layout, 5.1% SLVT, at the workload's
       power (109.8 mW at TT).
     - sign-off goals and ir of readout_slice_1200 (1.81% and 1.79%)
   * - H6
     - "About the same centers" lets the M9 straps move, and the frozen check
       does not compare supply straps.
     - serious
     - The straps widen equally on both sides. The M8 and M9 center lines of
       both nets were compared with release 1.0's DEF and are equal, and the
       text now says so. The comparison is a one-off script, not a check that
       runs in ``make signoff``.
     - sign-off ir, fed at release 1.0's supply points; the comparison in
       run grade04's record
   * - H7
     - The denser M5 grid costs routing in the quad channels, and the trials
       judged IR only.
     - serious
     - The grade routed with no violation, and the classes at risk kept
       their margins (clk_pix register to register +59.3 ps, bank read
       +210.8 ps).
     - sign-off routing and drc; worst paths by class
   * - h8
     - Two grid trials (M8 at 5 µm, M5 and M6 at 2.7 µm) raised the drop for
       no known reason, which casts doubt on the generator.
     - minor
     - Their cause was not found, and both were left out. The chosen grid
       passes sign-off's grid check (every supply pin on a net in one piece).
     - sign-off grid of readout_slice_1200
   * - h9
     - The fixed outline departs from the 53% start.
     - minor
     - None. The outline is the drop-in's and the locked die area goal's; the
       start is 53.2%.
     - floorplan check of the grade
   * - h10
     - An RTL lever would ship changed RTL under the same ID.
     - minor
     - The lever was not used. The grade's netlist is proved equal to release
       1.1's patched RTL.
     - the equivalence check of the grade's netlist
   * - h11
     - The controllers' scan-enable flops are left out of the skew check, and
       the flop mean is given as 320 and as 325 ps.
     - minor
     - They are reported on their own with no skew target, because they share
       no data path with a domain's flops. Sign-off times their clock and
       port skew. The clk_pix flop mean is 322.4 ps.
     - clock report of the grade; sign-off clocks (scan_clk port skew
       0.22 ns of 0.5 ns)
   * - h12
     - CI does not cover the grade, and both grades share the cell name, pins
       and ID, so a top cannot tell them apart.
     - minor
     - CI now runs the grade's placement and early sign-off. The shared name
       and ID stay, as the drop-in asks. The integration notes say that the
       views under views/1.2 are the only ones for a 1,200 MHz top.
     - CI (``make ci``); integration notes, Release 1.2

Release 1.2 as signed off, and the plan for release 1.3
-------------------------------------------------------

These findings are on release 1.2 as signed off (run grade04) and on the plan
for release 1.3 (specification, Release 1.3, power recovery at 1,062.5 MHz).
The last column gives the check that covers each and what it found, on
release 1.3's layout of run lp04 where it names one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The M8 and M9 strap center lines of the grade were compared with
       release 1.0's once, by a script outside the repository, so a later
       grid change could move a strap unseen.
     - serious
     - ``make check-straps`` compares each M8 and M9 supply strap's net,
       direction and center line with release 1.0's DEF, and its self-test
       moves one M9 VDD strap by 1 µm and must see it fail.
     - check-straps on the grade's and release 1.3's layouts; its self-test
   * - R2
     - The grade's grid raised the DRC deck's unjudged stock-rule markers
       from 52,412 to 77,060, unread.
     - serious
     - The markers are counted by rule and layer for releases 1.1 and 1.2
       before release 1.3's grid is chosen. Release 1.3 keeps release 1.0's
       grid.
     - sign-off drc of releases 1.1 and 1.2 (run lp02); see the open items
       of the README for what was judged
   * - R3
     - Two grid trials of the grade raised the drop for a cause not found.
     - serious
     - No grid other than release 1.0's or the grade's is tried for release
       1.3, so the cause is not needed for it, and it stays open.
     - open
   * - P1
     - Most of the planned saving is idle-edge energy of the kit's SRAM
       views, which silicon would not have spent.
     - serious
     - Sign-off's figure and the project's own figure without idle macro
       edges are reported side by side for releases 1.1 and 1.3, with the
       cells' dynamic power apart and its own target of a 10% fall.
     - ``make power-parts`` on runs lp01 and lp04: cells' dynamic power
       20.0 and 12.4 mW, the project's figure 66.4 and 58.8 mW
   * - P2
     - The FIFO's read gate saves little while its enable stays high on most
       of a row's cycles.
     - serious
     - The trial measured the enable at 61% of the workload's cycles, so the
       gate with release 1.1's enable saves 4.5 mW by the views. The enable is
       not narrowed in release 1.3.
     - run lp01
   * - P3
     - The gates' test-enable pins would stay on the port's net and be timed
       only against scan_clk in capture.
     - serious
     - The scan enable tree takes every gate's SE pin, and the capture bound
       from ``test_se`` takes them with the scan flops'. The two controllers
       stay alone on the port's net.
     - ``make path-classes``, which checks that each of the 26 test enables
       is timed from ``test_se`` in both test modes and within the bound in
       capture (slack +2,502.5 ps, run lp07), and its self-test; the netlist
       controller simulation; sign-off's constrained check, which passes
       since the test modes hold the controllers' closed gates by case
       analysis (row L1, run lp07)
   * - P4
     - No netlist of release 1.3 can be proved equal to release 1.1's RTL.
     - serious
     - The netlist is proved against release 1.3's patched RTL. Release 1.3's
       RTL is judged against release 1.1 by the locked bench, and each
       register gate by a checker that compares its group with release 1.1's
       loads. The bank write staging stays ungated.
     - sign-off equiv and bench; ``make lp-gate-check``; ``make GRADE=lp
       lp-module-equivalence``, which proves the two register-gated modules
       without macros equal to release 1.1's
   * - P5
     - A gate whose enable leaves out a synchronous reset keeps its group from
       resetting.
     - serious
     - None of the gated groups has a reset, so no enable takes one. The
       register gate checker compares each group with release 1.1's loads,
       its reset included.
     - ``make lp-gate-check``
   * - P6
     - Gated branches come out later than the balanced tree, and a macro's
       gate delays the macro pin.
     - serious
     - The tree builder balances each register gate's subtree against the
       ungated flops. A macro's gate, the kit's strongest in SLVT, sits at the
       end of the macro's own branch, which is built and trimmed for the macro
       pin behind the gate. The clock report lists each gate's sinks.
     - clock report of release 1.3 (run lp04): gated flops 308.0 to 327.9 ps,
       macros 287.2 to 297.2 ps, every target met
   * - P7
     - The controllers' wrapper has no test enable, so groups behind it would
       shift wrong data.
     - serious
     - A new wrapper, ``scan_clock_gate``, with its test enable from
       ``test_se``, serves every macro and register gate. ``clock_gate`` and
       the controllers stay as they are. The shift simulation holds the
       functional enables at 0.
     - the scan shift simulation of release 1.3's netlist
   * - p8
     - The walker queue and the FIFO head sit on setup-critical cones.
     - minor
     - Both stay ungated, and so does the pixel side's table write group,
       whose enable ends on release 1.1's worst synthesis path.
     - the gating plan of the specification
   * - p9
     - The FIFO's write gate may save nothing.
     - minor
     - The trial found the write enable high on 65% of the clk_bond cycles,
       so the write gate is drawn (1.9 mW by the views).
     - run lp01
   * - p10
     - Gates inferred by synthesis would not stand behind a wrapper.
     - minor
     - Every gate is an instance of ``scan_clock_gate`` in the RTL. The
       netlist holds the 26 of them and the controllers' four, and no other.
     - the synthesis log of release 1.3
   * - p11
     - An assertion on a macro gate whose enable is the macro's own ce cannot
       fail.
     - minor
     - No such assertion is written. The checks go to the register groups.
     - ``make lp-gate-check``
   * - p12
     - ``test_se`` into the gates' SE pins is a tester path in both test
       modes.
     - minor
     - It is timed in shift against scan_clk and bounded in capture, as the
       scan flops' SE pins are.
     - the gate test enable rows of ``make path-classes`` (shift +4,820.6 ps,
       capture +2,722.9 ps at SS, hold +33.6 ps at FF, run lp04)

Fresh review of the release 1.3 specification
---------------------------------------------

The specification's plan departs from the shared plan (fewer register groups
gated, the FIFO's read enable not narrowed), so one reviewer who had not
worked on release 1.3 read its section Release 1.3 against that plan, the RTL
patch and run lp04's record. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A fault at the gates that only the routed netlist shows could pass:
       the gate-level corrected_count run had no verdict, and the
       equivalence check holds ``test_se`` at 0 and takes each gate as an
       enable.
     - serious
     - The gate-level runs are given twice the time-out, and their verdicts
       are recorded.
     - sign-off gatesim of release 1.3: 24 of 24 in runs lp05 and lp06
   * - F2
     - About 1,170 flops in groups with one load enable stay ungated with no
       reason given, and the plan names the walker's records and the APB
       registers.
     - minor
     - The specification lists each ungated group with its reason and bounds
       their power at about 1.5 mW, an estimate.
     - specification, Release 1.3, Gating plan
   * - F3
     - A later gate on the injection and control registers, which have a
       synchronous reset, would keep them from resetting while closed.
     - minor
     - They stay ungated; the reason is written. None of the gated groups has
       a reset, which the reviewer read in the RTL.
     - ``make lp-gate-check`` for the gated groups
   * - F4
     - The patch's comment on the slots says they have no scan chains, while
       every slot flop is scanned; and a gate's functional enable stuck at 1
       is masked by the registers' own load enable, so 26 faults cannot be
       tested.
     - minor
     - The untestable faults are written in the specification. The comment
       was corrected with the next change to the patch, the layout of run
       lp07, whose synthesized netlist it leaves unchanged.
     - ``lp/rtl.patch`` (window slots); synthesis of run lp07 equal to run
       lp05's
   * - F5
     - FIFO slice 2's write clock pin arrives at 176.4 ps, after every
       clk_bond flop (151.0 to 165.4 ps), so hold into its write pins has
       less margin than on the clk_pix macros.
     - minor
     - Not changed. Hold at FF is met by sign-off (+12.9 ps at the worst
       endpoint of the block).
     - sign-off slack at FF; the clock report lists each macro's gate
   * - F6
     - The power text overstated the silicon gain: "the block draws 40%
       less", "halve the clock network", and leakage counted twice in the
       results table.
     - minor
     - The fall is given by figure (sign-off's 40%, the project's 11%, flops
       50%, clock network 37%), leakage is marked as part of the rows above,
       and the workload's idle time between rows is named.
     - specification, Release 1.3, Results

Review of release 1.3 as built, and the plan for its closure
------------------------------------------------------------

A reviewer read the README's Release 1.3 section and test command,
signoff/pending, the constraints of release 1.3, the clock controller's RTL,
the sign-off configuration and run records lp04 to lp06, and then the plan to
hold the test modes' clocks by case analysis. Rows L1 to L5 are its findings
on the release as built, rows Q1 to Q3 on that plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The two constrained rows were not shown to be faults of the sign-off
       command: the exclusive clock groups of scan_clk with clk_pix and
       clk_bond in shift and capture are the constraints' choice, and a clock
       group removes a crossing's bound, so ``test_se`` into the 26 gates'
       test enables lost its 7,823.5 ps bound.
     - serious
     - In each test mode the controller holds one gate closed, so release
       1.3's constraints hold that gate's output at the join by case analysis
       and drop the groups; every crossing that then appears is bounded from
       the test protocol (specification, Release 1.3, Test modes).
     - early sign-off on the placed layout and the whole sign-off of run
       lp07: constrained 26 of 26, sdc and exceptions pass; the rows left
       signoff/pending
   * - L2
     - A tool row was taken to stop the release, though the requirements let
       a fault of the command stand listed while the release goes on.
     - serious
     - Release 1.3 is released from one clean ``make signoff``, with the
       release run's output recorded.
     - run lp08
   * - L3
     - The README said that CI does not run release 1.3's function checks or
       its early placement check, while the test command and CI do.
     - minor
     - The stale line is gone.
     - README, Release 1.3
   * - L4
     - The hold pass added 1,484 buffers, four times the grade's 358, with no
       account of which endpoints and which clock relation made them.
     - minor
     - ``make hold-buffers`` gives the pass's buffers by endpoint group, with
       area, power and each group's hold slack before and after. In run lp07
       1,555 of its 1,591 buffers pad endpoints that met the 10 ps margin
       already, mostly scan hops between flops of one clk_pix domain with 0
       to 4 ps of real skew, and 36 serve table and bank inputs that the trim
       of their branches pulls under the margin. The macros already sit at
       287 ps against the window's floor of 280 ps, so the tree cannot lead
       them further. The buffers take 92.8 µm² and 0.03 mW.
     - ``make GRADE=lp hold-buffers`` and its self-test (run lp07)
   * - L5
     - The README's power table counted the macros' leakage twice, so its
       parts added to 100.1 mW against 98.4 mW.
     - minor
     - The table's parts add to the total, with the macros' leakage in the
       macros' row only.
     - README, Release 1.3
   * - Q1
     - With the fast gate held closed in shift, the bond receiver, the FIFO's
       write side and the raster output are clocked by scan_clk alone, while
       the bond and raster ports stay referred to clk_bond and clk_pix.
     - serious
     - In shift those ports are referred to scan_clk with the same budgets,
       the bond ports from the edge at the port and the raster ports from the
       mean arrival.
     - early and whole sign-off of run lp07, port and constrained checks;
       the shift views' arc check
   * - Q2
     - Repair reads the test modes, so an unbounded pair of clocks would be
       timed at an arbitrary edge relation and padded.
     - serious
     - Every bound landed with the case values, before the layout, and each
       mode's clock pairs are listed from the timer on the placed layout.
     - ``make GRADE=lp clock-pairs`` (run lp07): no pair of two clocks timed
       by the clock relation alone in any mode
   * - Q3
     - Case values set after the shared file would leave the port delays
       that count from the mean arrival referred to registers that the mode's
       clock no longer reaches.
     - minor
     - Both case values stand in each mode's first block, ahead of the shared
       file.
     - ``constraints/lp/shift.sdc`` and ``capture.sdc``; sign-off's clocks
       check of run lp07

Release 1.3 as released, and the plan for release 1.4
-----------------------------------------------------

These findings are on release 1.3 as released (runs lp07 and lp08) and on
the plan for release 1.4 (specification, Release 1.4). Rows M1 to M4 are on
the release, rows S1 to S5 on the plan. The last column names the check that
covers each and what it gave on release 1.4's working layout (run sp01) and
on its rebuild in the clean ``make signoff`` of run sp02, which was stopped
after release 1.4's part.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The released layouts carry a cell that the flow's own don't-use list
       names. The route stage's hold pass pads with ``HB1xp67_ASAP7_75t_R``,
       which ``*xp*_ASAP7*`` matches, 1,591 times in release 1.3 and 358 times
       in release 1.2, and the Tools document leaves it as the router's
       behaviour.
     - serious
     - One don't-use list applies in every step that adds or resizes cells, the
       hold pass included, and a wanted hold cell is admitted by name with its
       reason. Releases 1.2 and 1.3 stay as released and list the cell as a
       known gap.
     - the hold-buffer report, which gives the cells and area of the buffers
       that the pass adds: 13 in run sp01, 0.95 µm², all ``BUFx2_ASAP7_75t_R``;
       no cell that the list names is in the routed netlist (no ``xp`` cell).
       Releases 1.2 and 1.3 list the cell as a known gap (README, Status).
   * - M2
     - 1,555 of the hold pass's 1,591 buffers sit on endpoints that the
       hold-buffer report puts above the 10 ps margin. The report gives FF
       slack only, while the pass times every mode at both corners and may time
       its later steps on other parasitics, so no run shows that the router
       keeps slack in hand.
     - serious
     - The mode, corner and parasitics under which the pass saw each group
       below 10 ps are found, and that cause is fixed, not the margin. The
       report gives them for each group, and the cause and fix are recorded
       with the run.
     - ``make GRADE=lp hold-buffers`` by group in every mode and corner on
       release 1.3's layout, and ``make GRADE=lp hold-replay``, the pass run
       again from its state before: 35 endpoints under the margin, at the fast
       corner only, no endpoint under it at SS, and 1,592 buffers as released
       against 38 without the derates and 38 with the option that pads only
       the endpoints under the margin (run record sp02, Hold pass replay).
       Release 1.4's pass: 13 buffers (run sp01).
   * - M3
     - In shift the bond ports are referred to scan_clk with the functional
       100 ps minimum (row Q1's fix in the review of release 1.3 as built).
       scan_clk reaches the receiver about 105 ps after clk_bond would, and SE
       high deselects every D input, so 1,401 buffers pad the bond inputs for a
       check that no capture needs. The locked shift budgets forced the
       reference.
     - serious
     - Release 1.4's locked limits bind the functional port budgets in func and
       capture. In shift the bond, raster and APB ports are unclocked, with
       each path bounded from the test protocol and its hold check cut
       (specification, Release 1.4, Test modes).
     - sign-off's constrained check in shift (26 of 26), ``make GRADE=spare
       clock-pairs`` (0 pairs without a bound in each mode; in shift 442
       endpoints from and to the ports bounded with their hold checks cut) and
       the scan shift simulation with toggling inputs on the routed netlist
       (16 chains pass), runs sp01 and sp02; 997 buffers behind the bond
       inputs against lp07's 2,435 (``make hold-cells``).
   * - M4
     - No release has spare cells or a revision code that metal can change, so
       a fault found after tape-out needs every mask. The ID is folded into the
       read multiplexer.
     - serious
     - Release 1.4 adds about 70 clusters of 17 spare cells, with every
       register within 25 µm of one, and draws the ID's low byte from 16 tie
       cells, one separate net a bit (specification, Release 1.4).
     - the spare cell check (70 clusters, every register within 21.9 µm) and
       its self-test, the revision tie self-test, the eight bit nets and 16
       ties in the routed netlist, and the trial (runs sp01 and sp02)
   * - S1
     - Case analysis on ``test_se`` in shift would stop the clock at the 26
       gates. Every gate's SE is on the test_se tree, and with SE held at 1 the
       timer passes no rising edge through the kit's ICG, so the 14 macros and
       4,917 gated flops would go untimed in shift (the hazard of the first
       review's row R5), and the buffers would go for want of a check, not by a
       fix.
     - serious
     - No case value on ``test_se`` or on any SE pin.
     - sign-off's constrained check in shift, which fails on an unclocked
       register (26 of 26), and the clock report under scan_clk, with every
       gate's flops and macros clocked (runs sp01 and sp02)
   * - S2
     - Holding ``test_se`` would not remove the D checks anyway. The kit's scan
       flop has setup and hold checks on D that no SE value conditions, beside
       the ``!SE`` ones, so with SE at 1 the D checks of the 211 bond inputs
       stay. Unclocked inputs with no bound would be unconstrained endpoints.
     - serious
     - In shift the functional ports are unclocked and bounded from the test
       protocol with ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold``. The hold check goes because SE deselects D.
       The finding also held that dropping the shift budgets relaxes a locked
       target. That part was not taken, because the bond budget is a relation
       to clk_bond, which does not clock the receiver in shift, and release
       1.3's reference to scan_clk there is a relation that nothing launches.
     - sign-off's constrained check (26 of 26), and the scan shift simulation
       with toggling inputs on the routed netlist (16 chains pass; runs sp01
       and sp02)
   * - S3
     - A spare flop with its clock tied low is an unclocked register. 140 such
       flops fail check_setup in every mode, and sign-off's constrained check
       with it. A spare clock gate held closed by ties does the same, since the
       timer carries its constant enable to the output.
     - serious
     - Each spare flop is a sink of its region's ungated clock, on the nearest
       leaf within the insertion window. The clusters hold no clock gate. The
       clock report lists the spare flops apart, and their power counts against
       the goals (about 0.15 mW for 140 flops).
     - the clock report (spare flops 307.6 to 335.2 ps on clk_pix, 149.3 to
       152.4 ps on clk_bond), sign-off's constrained check (26 of 26), the
       spare checks' self-test with a tied and an early spare clock, and the
       power split (12.525 mW within 12.90 mW, 0.166 mW at the spare flops'
       clock pins), runs sp01 and sp02
   * - S4
     - A trial that only moves a revision bit to its other tie touches no spare
       gate, flop or clock, so it would pass with spare pins that the router
       cannot reach or spares that repair moved.
     - serious
     - The trial also wires a spare flop and a spare gate from a real signal to
       an unused read bit (bit 8 of IRQ_ENABLE), judged by the frozen check
       with ``base_layers``, timing in every mode and the clock window
       (integration notes, Release 1.4).
     - the trial (``make GRADE=spare spare-trial``, runs sp01 and sp02):
       frozen with ``base_layers`` passed, 0 cells added, moved or resized, 12
       nets routed again on M2 to M5; routing, slack and electrical checks and
       the clock report passed. The trial's function was not simulated.
   * - S5
     - CI would stop reading release 1.3's constraints, so a change made for
       release 1.4 that breaks release 1.3 would show only in ``make signoff``.
     - minor
     - CI keeps a check that reads release 1.3's constraints. Release 1.4
       copies those constraints, so what it shares with release 1.3 is the
       included flow configuration and hooks, which ``make signoff`` checks by
       rebuilding release 1.3 byte for byte.
     - CI (``make ci``), which places release 1.3 on its own constraints,
       and the rebuild of release 1.3 in ``make signoff`` against run lp08's
       netlist and parasitics. Run sp01's session rebuilt release 1.3 byte
       for byte with ``make GRADE=lp final``; the clean ``make signoff`` of
       run sp02 was stopped before it reached release 1.3.

Release 1.4 before its release
------------------------------

These findings are on release 1.4's RTL and constraints before the release,
F1 to F5 after runs sp01 and sp02, F6 and F7 after run sp03, F8 after run
sp04 and F9 after run sp05. Each input is legal by the interface. The fixes
are patches of release 1.4's copy, and the layout of run sp06 carries all of
them.
Releases 1.0 to 1.3 keep each fault as released (README, Status).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two frame starts lost to a full FIFO leave the frame bit as it was, so
       the next frame's entries are written into the old frame's open row and
       sent as part of it, without ``raster_frame_start``.
     - critical
     - The bond receiver holds a dropped frame start's marker and puts it on
       the next entry that it writes, whatever its row and beat. A marked
       entry never joins the open row. A start dropped while the FIFO's write
       side is in reset is not carried, so the first frame after a pixel reset
       is still sent whole.
     - the run ``frame_start_lost`` (an extra bench of release 1.4), which
       failed before the fix with A's row holding C's beats, and the model's
       new rule
   * - F2
     - A short row leaves the 512 entries of a dead line behind the next row's
       first beat. The walker holds that beat for 256 cycles while it skips
       them two a cycle, and 61 beats are dropped with ``raster_ready`` high.
     - serious
     - After eight entries skipped linearly, the walker seeks through the
       table, doubling and then halving its step, and restarts its queues at
       the first entry at or above the beat. The hold's bound is in the
       specification (Defect walker).
     - the run ``short_row_backlog`` (SKIP_COUNT 512, DROP_COUNT 0, backlogs
       of 9 to 76 entries that end just before used entries, and the longest
       backlog of 2,046 entries), with a checker that holds every beat's wait
       for the walker to 78 cycles
   * - F3
     - The clock controllers' fast gate enable and their test_mode
       synchronizer have no power-up state. In about one start in four the
       clk_pix domain misses its first edges, and ``raster_valid`` stays high
       into the second clk_pix edge of reset.
     - serious
     - The enable flop is set asynchronously while test_mode is low, and the
       synchronizer is held clear. A gate on test_mode in the enable was not
       taken, since the timer then passes no edge through the ICG.
     - ``make GRADE=spare power-up-sim`` (24 random starts; 22 failed before
       the fix), and the controller simulation on release 1.4's controller
   * - F4
     - The FIFO's write reset, asserted by either reset, reaches the bond
       receiver's pending drops and long-row mark, which only the bond reset
       clears, and the FIFO macros' write enables, with no register between.
       A pixel reset in their setup window can corrupt DROP_COUNT and
       long_row. The APB side's request fields load on an enable that holds
       the pclk domain's reset in the same way.
     - serious
     - ``full`` and the write enable take the reset from a register on
       clk_bond. The APB request fields load on the access start alone. The
       sign-off crossing entry of the reset ports names the synchronizers
       that its reason covers.
     - ``make GRADE=spare reset-paths``, which failed on 11 groups before the
       fix and passes after it, with its self-test, and a checker on the RTL
       (the extra bench with the runs ``fifo_reset`` and ``resets``)
   * - F5
     - In shift and capture the resets have no input delay and no hold
       check, although the tester may change one 0 ns after a pclk-domain
       capture edge, so a capture pattern can take the new value one edge
       early.
     - serious
     - The resets are referred to scan_clk at the port with 4.0 ns and 0 ns
       of input delay and keep their hold and removal checks into every
       domain on scan_clk. Only the checks into clk_pix and clk_bond stay cut.
     - sign-off's slack check in shift and capture, and the path classes,
       which fail if the class of the resets into scan_clk has no hold path
       (their self-test reads a copy that cuts it)
   * - F6
     - A seek takes a probe that reads a double-bit error for an entry not
       behind the beat and ends there. Double-bit entries at the probes'
       places in a dead line (entries 262, 396 and 466) make the walker seek
       four times behind one beat, which waits about 175 cycles, and 28 beats
       are dropped with ``raster_ready`` high.
     - serious
     - A probe reads on, two entries a cycle, to the first entry without a
       double-bit error, and that entry decides it. Keys are strictly
       increasing, so an entry in front of one proven behind is behind
       whatever its stored bits. The fix of F8 replaced this row's first fix,
       which read on one entry a probe.
     - the run ``seek_double_bit`` (an extra bench), which gave DROP_COUNT 28
       and SKIP_COUNT 509 before the fix, with the walker hold check
   * - F7
     - A bond reset that empties the FIFO while the walker holds a beat for
       which it has rewound leaves the rewind mark set, so the next frame
       start does not rewind the walker and the frame is walked from the
       entries after those skipped: its flagged pixels are not corrected.
     - critical
     - The mark also clears while no head beat is valid.
     - the run ``bond_reset_rewind`` (an extra bench), in which frame Z's
       flagged pixels left uncorrected before the fix
   * - F8
     - A run of double-bit entries is probed one entry every three cycles,
       and again by each later seek behind the same beat, since a seek that
       proves nothing behind ends where it began. A run of 49 such entries
       at beats 153 to 201 holds beat 153 for about 450 cycles, and 153
       beats are dropped with ``raster_ready`` high. A dead line whose last
       21 entries hold double-bit errors drops 105 beats of the next row.
     - serious
     - A probe reads both tables, two entries a cycle, and never past the
       lowest place known not to be behind. The seek ends only at the first
       entry at or above the beat without a double-bit error, where the
       queues restart, and the double-bit entries in front of that entry are
       skipped as by the walk. A run costs one cycle for every two entries,
       and the hold's bound counts the table's double-bit entries.
     - the run ``seek_double_bit_run`` (an extra bench), which failed before
       the fix, with the walker hold check, which also fails an entry read
       twice behind one beat
   * - F9
     - A seek whose last doubling probe reads a run of double-bit entries
       above the place where a lower probe then closes it forgets the run.
       The beat that reaches the run later holds while the walk skips eight
       of its entries and a second seek reads the rest again. Behind a row of
       one beat, a run of 70 such entries two beats into the next row gives
       holds of 105 and 43 cycles one cycle apart, and the FIFO drops 10
       beats with ``raster_ready`` high.
     - serious
     - The walker keeps each run that a probe read above the closing place,
       up to 12 a seek, and each table's read-ahead and the head step over
       it, so the entry after it follows without a wait. Past the first
       eight entries behind a beat the walk skips double-bit entries itself,
       and only an entry behind the beat starts a seek.
     - the run ``seek_run_ahead`` (an extra bench), which failed before the
       fix, with the walker hold check, which also fails a double-bit entry
       that a probe read and the walk or a later probe reads again
