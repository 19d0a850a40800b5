Runs
====

One row per run that reached a stage. Timing is at SS (setup, 5% derate, 10%
on the typical-only macros) and, where stated, FF (hold). Figures before the
clock tree use ideal clocks. Each run that decided something has a record of
its own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (µm²)
   * - place01
     - 90e3b29
     - placement, READ_WINDOW 2
     - −2.1
     - −0.004
     - not run
     - 78 (estimate)
     - not run
     - 32,959
     - 5,378
   * - place02
     - cef7d41
     - placement, READ_WINDOW 2
     - +8.2
     - 0
     - not run
     - not run
     - not run
     - 32,037
     - 5,213
   * - place03
     - cef7d41 with READ_WINDOW 3
     - placement, READ_WINDOW 3
     - −93.0
     - −5.78
     - not run
     - not run
     - not run
     - 38,893
     - 6,281
   * - place04
     - 5cc7b3e
     - placement, READ_WINDOW 3
     - +5.5
     - 0
     - not run
     - not run
     - not run
     - 36,910
     - not recorded
   * - place05
     - fa4d319
     - placement, READ_WINDOW 3
     - +40.6
     - 0
     - not run
     - not run
     - not run
     - 37,059
     - 6,036
   * - route01
     - working copy of fa4d319
     - GDS, full sign-off
     - +53.5 (SS, all modes)
     - 0
     - −91.6 (shift, capture)
     - 0
     - 437 (deck)
     - 39,136 placed
     - 6,042
   * - route02
     - working copy of fa4d319
     - GDS, full sign-off
     - +75.5 (SS, all modes)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 39,321 placed
     - not recorded
   * - place06
     - 42cf769
     - placement, READ_WINDOW 3, with the routed flow's placement hooks
     - +3.3
     - 0
     - not run
     - not run
     - not run
     - 36,930
     - 6,046
   * - route03
     - b541c2f
     - GDS, full sign-off from a clean build
     - +87.4 (SS, all modes)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 39,987 placed
     - 6,155
   * - route04
     - 20676b8
     - GDS, full sign-off from a clean build, SIGNOFF PASS
     - +87.4 (SS, all modes)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 39,987 placed
     - 6,155
   * - route05
     - 56f71d1
     - GDS, full sign-off from a clean build under the corrected limits,
       SIGNOFF PASS; own floorplan check failed (open supply pins of the scan
       enable tree on the placed layout, fixed in 27cbf6b)
     - +62.0 (SS, all modes)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 39,758 placed
     - 6,119
   * - route06
     - 0d8e6b8
     - GDS, full sign-off from a clean build and the release run, both SIGNOFF
       PASS, every own check passing; the abstract then gained its SYMMETRY
       statement, so the release is route07
     - +62.0 (SS, all modes)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 39,758 placed
     - 6,119
   * - route07
     - 2f60499
     - GDS, full sign-off from a clean build and the release run, both SIGNOFF
       PASS, every own check passing; release 1.0
     - +62.0 (SS, all modes)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 39,758 placed
     - 6,119
   * - eco01
     - f5ba501 (scripts before commit)
     - ECO trial: join and placement on route07's layout, frozen check on the
       placed DEF (410 cells added, none moved); sets the ECO's goals
     - not run
     - not run
     - not run
     - not run
     - not run
     - 40,168 placed
     - not run
   * - eco02
     - f5ba501 (scripts before commit)
     - ECO to GDS and its full sign-off, SIGNOFF FAIL: new register names
       without the layout's escapes (parasitics, power, IR) and clock leaves
       over the slew limit
     - +62.8 (SS, incomplete parasitics)
     - 0
     - +3.0 (FF, incomplete parasitics)
     - 0
     - 0
     - 40,445 placed
     - 6,200
   * - eco03
     - f5ba501 and the fixes of 2ba9156
     - ECO to GDS and its full sign-off, SIGNOFF FAIL on frozen and goals: one
       start cell shifted by a site in repair
     - +63.4 (SS, all modes)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 40,408 placed
     - 6,197
   * - route08
     - 1efe945
     - release 1.0 rebuilt to GDS by eco04's ``make signoff`` and signed off
       again, SIGNOFF PASS, every own check passing; netlist and parasitics
       equal to route07's
     - +62.0 (SS, all modes)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 39,758 placed
     - 6,119
   * - eco04
     - 1efe945
     - ECO to GDS on route08's database and its full sign-off, SIGNOFF PASS,
       every own check passing, and the release run; release 1.1
     - +63.2 (SS, all modes)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 40,402 placed
     - 6,198
   * - grade01
     - 7cc567c
     - the 1,200 MHz grade's first layout to GDS, without the hold pass, and
       sign-off's timing; the IR trial of eco04's layout at the grade's power
     - +39.4 (SS, all modes)
     - 0
     - +4.4 (FF)
     - not kept
     - not run
     - not kept
     - not kept
   * - grade02
     - 84626d9
     - grid trials judged by sign-off's IR alone; the hold pass on the first
       layout's grid
     - not run
     - not run
     - +12.5 (FF, flow)
     - 0
     - not run
     - not counted
     - not counted
   * - grade03
     - 8ac3bd0
     - the grade with its grid and hold pass, in the working tree, and its
       whole sign-off: all pass but the record, which had no rows yet
     - +61.0 (SS, all modes)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 40,731 placed
     - 6,245
   * - grade04
     - 7d90f13
     - make signoff --record on a clean clone: releases 1.0 and 1.1 rebuilt and
       signed off, the grade to GDS and signed off, SIGNOFF PASS for all three,
       and the grade's release run; release 1.2
     - +61.0 (SS, all modes)
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 40,731 placed
     - 6,245

   * - lp01
     - a6f663f
     - release 1.3's trial: sign-off's power check on release 1.1's rebuilt
       layout, split by part (98.38 mW)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 40,402 placed
     - 6,198
   * - lp02
     - a6f663f
     - sign-off's drc on releases 1.1 and 1.2, markers counted by rule and
       layer
     - not run
     - not run
     - not run
     - not run
     - 0 (stock-rule markers counted)
     - not counted
     - not counted
   * - lp03
     - working tree of 57fb249
     - release 1.3's first layout to GDS, read by the clock report; macro
       pins late behind ICGx2 gates
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - not kept
   * - lp04
     - 4f6d01d's tree, rebuilt from 06573b3
     - release 1.3 to GDS and its whole sign-off: 28 passed, failed
       constrained, gatesim, rebuilt and record (pending)
     - +76.6 (SS, all modes)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 44,045 placed
     - 6,503
   * - lp05
     - 5956d8e
     - make signoff --record on a clean clone: releases 1.0 to 1.2 rebuilt
       byte for byte and SIGNOFF PASS; release 1.3 SIGNOFF FAIL on a fault
       whose command needed its own file, with the constrained tool rows
       open, and its floorplan check failing on the gated flops
     - +76.6 (SS, all modes)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 44,045 placed
     - 6,503
   * - lp06
     - b0bb2cf
     - release 1.3's floorplan check and whole sign-off on lp05's build
       after the fixes: SIGNOFF OPEN, 31 passed, the constrained tool rows
       open
     - +76.6 (SS, all modes)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 44,045 placed
     - 6,503
   * - lp07
     - c0c3c76
     - release 1.3 with the test modes by case analysis, laid out again from
       placement and signed off in the working build: SIGNOFF FAIL on the
       record check alone (lp05's rows), constrained 26 of 26
     - +68.1 (SS, all modes)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 46,229 placed
     - 6,695
   * - lp08
     - 2a23895
     - make signoff --record on a clean clone: releases 1.0 to 1.2 rebuilt
       byte for byte and SIGNOFF PASS; release 1.3 rebuilt as lp07 and
       SIGNOFF PASS with every own check passing; then its release run
     - +68.1 (SS, all modes)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 46,229 placed
     - 6,695
   * - sp01
     - e847c1d
     - release 1.4 laid out from synthesis with spare cells, revision ties and
       hold padding from need, signed off in the working build: SIGNOFF FAIL on
       two configuration misses (shift crossings entry, fault
       scan_enable_low), every own check and the metal-only trial passing
     - +60.1 (SS, all modes)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 45,034 placed
     - 6,680
   * - sp02
     - 05079da
     - make signoff --record on a clean clone: release 1.0 rebuilt byte for
       byte; release 1.4 rebuilt as sp01, SIGNOFF PASS with every own check
       and the trial passing; stopped before releases 1.1 to 1.3; then
       release 1.4's release run, SIGNOFF PASS
     - +60.1 (SS, all modes)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 45,034 placed
     - 6,680
   * - sp03
     - 462c572
     - release 1.4 with its four RTL mends and the resets' hold checks, laid
       out anew in the working tree, with early leaves slowed after the trim
       and the flops aimed at 325 ps; SIGNOFF PASS (31 passed), every own
       check and the trial passing but the cells' dynamic power (12.99 mW
       against 12.90, open)
     - +61.4 (SS, all modes)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 45,540 placed
     - 6,769
   * - sp04
     - e0c2245
     - release 1.4 with two more walker faults mended (a probe that reads a
       double-bit error, the rewind mark after a bond reset), laid out anew
       in the working tree; SIGNOFF PASS (31 passed), every own check and
       the trial passing, the cells' dynamic power 12.92 mW within the
       limit of 13.06 mW; then release 1.4's release run, SIGNOFF PASS
       (32 passed)
     - +83.7 (SS, all modes)
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 45,344 placed
     - 6,735
   * - sp05
     - 3fbf918
     - release 1.4 with the seek reading runs of double-bit entries two a
       cycle, laid out anew in the working tree, with late macro branches
       built again and a setup pass of threshold flavors; SIGNOFF PASS (31
       passed), every own check and the trial passing, the cells' dynamic
       power 13.11 mW within the limit restated for 212 registers (13.17
       mW); then release 1.4's release run, SIGNOFF PASS (32 passed)
     - +41.0 (SS, all modes)
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 47,115 placed
     - 6,895
   * - sp06
     - f1c40a1
     - release 1.4 keeping the runs of double-bit entries that a seek reads
       past its close, with the seek's registers and the list behind clock
       gates of their own and clock tree leaves of at most 40 flops, laid out
       anew in the working tree; SIGNOFF PASS (31 passed), every own check and
       the trial passing, the cells' dynamic power 13.00 mW within 13.60 mW;
       then release 1.4's release run, SIGNOFF PASS (32 passed)
     - +45.2 (SS, all modes)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 50,950 placed
     - 7,388
