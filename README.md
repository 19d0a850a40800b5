# Readout slice

The readout slice is the hybrid-bond pixel readout of one 4,096-column half of
a stacked 50-megapixel image sensor's logic die, in ASAP7 at 1,062.5 MHz (SS).
It takes one bond beat of 16 12-bit codes per 500 MHz clk_bond cycle, crosses
it into clk_pix through a FIFO of four register-file macros, flags pixels from
a SEC-DED defect table and the bond parity, buffers a cluster row in eight
256×256 SRAM banks and sends raster lines of 16 pixels a cycle to the ISP,
with each flagged pixel replaced by the median of its same-color neighbors.
Release 1.1 adds CORRECTED_COUNT, the number of pixels replaced in the last
frame, as a functional ECO on release 1.0's routed layout. Release 1.2 is a
second grade of release 1.1, laid out anew to close with clk_pix at 1,200 MHz
for a product whose ISP runs at that rate, in release 1.0's outline and pins.
The block is flat: 40,402 placed cells (release 1.1) or 40,731 (release 1.2)
and 14 SRAM macros in a 314 × 209 µm core.

![Routed layout of release 1.1](runs/eco04.png)

The routed layout of release 1.1, run eco04 (scripts/layout_picture.py draws
the placed cells and macros from the final DEF, without fill and taps): the
defect tables and the FIFO row in the west band, and the two bank quads, each
around its logic channel. The 644 cells that the ECO added are marked in red:
the held count and the read terms beside the register crossing in the west
band, buffers of the terms and of the long copy in the walker channel, the bit
count, the adder and their buffers in the south of quad A's channel, and the
event register, the running count, the mask of counted lanes and most stale
bits in the south band. Every other cell is release 1.0's, in its place.

## Targets

Figures name the run that made them (the runs table in runs/). Figures that rest on the
kit's typical-only SRAM views are estimates. Release 1.1 is run eco04 and its grade at
1,200 MHz, release 1.2, is run grade04 (table in the Release 1.2 section); release
1.0's figures are in the Release 1.1 section's table. Release 1.3's are run lp07's
layout, which the release run lp08 rebuilt (Release 1.3 section). Release 1.4's are run sp06's
layout (Release 1.4 section).

| target | limit | release 1.1, eco04 (941.2 ps) | release 1.2, grade04 (833.3 ps) | release 1.3, lp07 (941.2 ps) | release 1.4, sp06 (941.2 ps) |
|---|---|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +63.2 ps | +61.0 ps | +68.1 ps | +45.2 ps |
| hold at SS and FF, every mode | 0 ps, and at FF not below release 1.1's +5.4 ps | +31.6 ps (SS), +5.4 ps (FF) | +33.5 ps (SS), +12.2 ps (FF) | +36.0 ps (SS), +12.7 ps (FF) | +28.0 ps (SS), +9.6 ps (FF) |
| clk_pix insertion, func and capture | 280 to 350 ps | flops 307.4 to 332.2 ps, macros 291.9 to 296.1 ps | flops 313.8 to 334.1 ps, macros 295.6 to 300.9 ps | flops 305.9 to 330.4 ps, macros 287.4 to 297.0 ps; behind the register gates 307.6 to 330.4 ps | flops 314.6 to 340.4 ps, spare flops 319.5 to 339.6 ps, macros 294.7 to 305.4 ps |
| insertion of the ECO's new flops | 280 to 350 ps, skew at most 80 ps | 307.4 to 319.7 ps, 12.3 ps apart | (laid out anew) | (laid out anew) | (laid out anew) |
| clk_pix mean insertion | near 320 ps | 319.2 ps | 322.4 ps | 318.2 ps | 327.3 ps (aimed at 325 ps, Release 1.4) |
| clk_bond insertion | at most 350 ps | 138.6 to 155.9 ps | 142.7 to 159.0 ps | 151.1 to 167.4 ps, FIFO macros to 178.4 ps | 172.2 to 176.3 ps, FIFO macros 150.7 to 166.4 ps |
| skew per domain, every mode | at most 80 ps | clk_pix 40.4 ps, clk_bond 17.3 ps | clk_pix 38.5 ps, clk_bond 16.3 ps; under scan_clk pix 38.5, bond 16.3, pclk 1.5 ps | clk_pix 43.0 ps, clk_bond 27.3 ps with the FIFO macros; under scan_clk pix 43.0, bond 27.3, pclk 2.2 ps | clk_pix 45.7 ps with the macros (flops 25.8 ps), clk_bond 25.6 ps with the FIFO macros; under scan_clk pix 45.7, bond 25.6, pclk 6.0 ps |
| SLVT share of cells | at most 25% | 2.9% | 5.1% | 2.4% | 4.0% |
| outline | about 3:2, at most 68,200 µm² | 314.2 × 209.2 µm core, 1.50; die 67,963 µm², release 1.0's | the same, held by the frozen check against release 1.0 | the same, held by the frozen check against release 1.0 | the same, held by the frozen check against release 1.0 |
| starting utilization | 53% (release 1.2: release 1.0's outline) | 53.1% (55.4% routed) | 53.2% (55.5% routed) | release 1.0's outline (55.9% routed) | release 1.0's outline (56.9% routed) |
| signal and supply layers | M1–M7, M8–M9 | held by the floorplan check and the sign-off routing check | the same | the same | the same |
| static IR drop per rail | 3% (release 1.2: the block's share, 2.5%) | VDD 2.93%, VSS 2.78% | VDD 1.81%, VSS 1.79% | VDD 2.08%, VSS 1.97% | VDD 2.07%, VSS 1.95% |
| power, workload, TT | none | 98.4 mW, 78.3 mW of it in the macros (estimate) | 109.8 mW, 87.5 mW of it in the macros (estimate) | 59.0 mW, 46.3 mW of it in the macros (estimate); goal at most 78.7 mW | 59.4 mW, 46.3 mW of it in the macros (estimate); goal at most 59.6 mW; cells' dynamic 13.00 mW, limit 13.60 mW |
| raster time per row, ready high | 1,024 cycles | 1,024 | 1,024 | 1,024 | 1,024 |
| last beat to first raster pixel | 32 clk_pix cycles | 21 | 21 | 21 | 21 |
| ECO: cells added, moved, nets routed again | at most 820, 0 and 976 (from the trial eco01) | 644, 0, 816 | (laid out anew) | (laid out anew) | (laid out anew); metal-only trial: 0 added, 0 moved, 13 routed again |
| release 1.0's ports, pins, pin order, outline | unchanged | unchanged, with every cell's place (frozen check) | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check) |
| controller simulation | two full-period pulses per capture, none in shift, none under half a period | RTL: passes, 8 cases; every flop of both routed netlists: passes, 6 cases | the same at 833.3 ps, half a period 416.7 ps | the same at 941.2 ps, and the held gate outputs of the test modes | the same at 941.2 ps, with the held gate outputs and the spare flops by clock root, on release 1.4's own controller; power-up from 24 random starts |
| coverage | 90% of lines and branches | lines 100%, branches 100% (99.7% without the extra benches) | the same | the same | lines 99.7%, branches 99.3% (97.5% and 94.9% by the main bench alone) |
| mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (19 of 20 without the extra benches) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (28 and 17 by the main bench alone, which binds at a release) |
| planned size | about 40,000 placed cells (specification, Frame-slice banks) | 40,402 placed, 33,410 synthesized, limit 80,000 | 40,731 placed, 33,355 synthesized | 46,229 placed, 33,388 synthesized | 50,950 placed (1,190 spare), 36,798 synthesized |

Eco04 ran `make signoff` on a clean clone of commit 1efe945. It rebuilt release
1.0 (SIGNOFF PASS, its figures identical to route07's), made the ECO on that
routed database and signed it off (SIGNOFF PASS). Mutants on the patched RTL:
30 of 30 and 20 of 20 caught (Verification, Release 1.1 ECO). The design is
flat, so there is no partition to time against the top and no flat-timing
script; sign-off times the whole block.

## Worst paths by class

Setup at SS and hold at FF on the flow's extracted parasitics, of release 1.1
(`make LAYOUT=eco path-classes`, run eco04) at 941.2 ps and of release 1.2
(`make GRADE=1200 path-classes`, run grade04) at 833.3 ps. Sign-off extracts
its own parasitics and reads the worst setup path 24 ps (release 1.1) and
3.5 ps (release 1.2, `raster_ready`) better. The full table of release 1.0, with depth and
limits, is in route05's run record, the classes that the ECO changed are in
eco04's, and the grade's are in grade04's.

| class | setup, SS: 1.1, 1.2 | hold, FF: 1.1, 1.2 |
|---|---|---|
| clk_pix register to register | +38.8, +59.3 ps | +9.1, +12.4 ps |
| bank read into the transpose registers | +288.7, +210.8 ps | +165.4, +176.2 ps |
| walker compare and advance | +133.1, +67.0 ps | +11.7, +13.1 ps |
| FIFO read data into the walker | +133.8, +80.4 ps | +11.8, +14.8 ps |
| macro inputs | +111.2, +118.3 ps | +7.2, +15.7 ps |
| macro outputs | +59.9, +59.5 ps | +144.3, +147.4 ps |
| clk_bond register to register, bond inputs | +891.9 and +913.8, +667.5 and +895.0 ps | +13.8 and +37.1, +15.6 and +47.4 ps |
| raster_ready | +102.9, +57.5 ps | +16.9, +10.3 ps |
| raster outputs | +181.5, +119.1 ps | +43.8, +46.7 ps |
| APB ports | +884.0, +777.6 ps | +11.0, +15.0 ps |
| crossings (bounded paths) | +359.4, +274.1 ps or more | cut |
| scan enable (capture bound 7.82 ns, 7.5 ns) | +2,421.6, +2,335.5 ps | +140.5, +115.9 ps |
| scan in, scan out | +5,048.4 and +1,165.2, +5,075.1 and +1,126.3 ps | +27.0 and +127.6, +52.1 and +107.6 ps |
| test-mode resets, capture selects | +1,178.0 and +889.9, +1,041.1 and +779.1 ps | cut |

## Status

- Done: the specification and interface, the reference model, the full RTL at
  READ_WINDOW 3, the testbench with its mutants and coverage, constraints for
  func, shift and capture, the flow from synthesis to GDS with scan chains, a
  scan enable tree, clock trees from our own hooks, routing, fill and the
  hand-off views, and the ECO scripts of release 1.1.
- Release 1.4 (spare cells, metal-programmable revision byte, hold padding
  from need) is in work, not released. Eight faults of its RTL and a cut
  hold check of its test-mode constraints are mended, and its layout is run
  sp06, below: its sign-off gave SIGNOFF PASS (31 passed) and its release
  run SIGNOFF PASS (32 passed), and every own check and the metal-only
  trial passed. Run sp06 was built in the working tree, not in
  a clean `make signoff`, and the one clean run of releases 1.0 to 1.4 is
  still to be done. Runs sp01 and sp02 signed off the layout before the
  mends (run record sp02), run sp03 the layout before the last four (run
  record sp03), run sp04 the layout before the last two (run record sp04)
  and run sp05 the layout before the last one (run record sp05).
- Release 1.3 is run lp08 (commit 2a23895), below: the power recovery
  of release 1.1 with clock gates, laid out anew in release 1.0's outline,
  with its test modes constrained by case analysis at the clock controllers.
- Release 1.2 is run grade04 (commit 7d90f13), below: the 1,200 MHz grade of
  release 1.1, laid out anew in release 1.0's outline.
- Release 1.1 is run eco04 (commit 1efe945), below: the corrected-pixel count,
  made as a functional ECO on release 1.0's routed database.
- Release 1.0 is run route07 (commit 2f60499), further below. Run eco04 rebuilt
  it byte for byte and signed it off again.
- RTL freeze: release 1.0's RTL (rtl/ and the macro models in macros/) is
  frozen at commit 36bdd21, and the specification's lock now holds it with the
  model, the bench, the constraints and the flow. Release 1.1's changes are the
  patches in eco/, applied to a copy.
- Known gaps:
  - On the routed netlist the test_modes run checks two capture changes on
    consecutive edges but cannot rule out a third pulse, because after a shift
    the flops behind the ports hold scan data that the bench cannot place
    (Verification, Testbench). The controller simulation counts exactly two.
  - The sign-off DRC deck runs on 141 of 704 windows per run, and the markers
    in 15 rules that stock blocks break too are not judged (51,996 in release
    1.0, 52,412 in release 1.1).
  - Two compare points of sign-off's RTL check
    (u_defect_walker.event_parity[2:1]) rest on random cycles in release 1.0,
    and five in release 1.1 (event_parity[3:1] and
    u_transpose_correct.event_corrected[2:1], bits of the new count). The
    project's equivalence checks prove the placed netlist of release 1.0 and
    the ECO's routed netlist equal to their RTL in full, these bits included
    (Verification).
  - Releases 1.0 and 1.1 report 132.5 and 133.1 ps of scan_clk spread in the
    pclk domain, with no target. The spread is the two clock controllers'
    scan-enable flops, counted in with the domain; the grade's clock report
    lists them apart and holds 80 ps per domain (release 1.2's pclk domain
    spans 1.5 ps). The release reports are left as they are.
  - Hold at FF is +5.4 ps, on a bank write-data bit, in releases 1.0 and 1.1.
    The trim of the macro clock branches after routing slows them after hold
    repair, which takes this margin. Release 1.2 runs a hold pass after the
    trim and reads +12.2 ps.
  - Sign-off counts the extra benches (the fill-tag wrap and row 1535) for
    coverage except at a release, where branches read 99.7%.
  - The slowest ready pattern that the bench drives (35% high) leaves a row
    11% longer than the 240 frames/s row period; the ISP must keep ready high
    for at least 1,024 of every 2,882 cycles (integration notes, Frame rate).
  - CORRECTED_COUNT carries no frame number, so firmware must pair its reads
    with frames that it knows (integration notes, Release 1.1). It shows that
    the correction select was taken, not that the median value or the flags'
    positions are right (interface, Corrected count).
  - The full list of points where release 1.0's netlist differs from the
    patched RTL was not extracted; the terms were written from the RTL change
    and the proof of the ECO's netlist shows them exact.
  - Release 1.2: six compare points of sign-off's RTL check
    (event_parity[3:1], event_corrected[3:1]) rest on random cycles; the
    project's equivalence proof of the grade's netlist covers them.
  - Release 1.2: the locked bench catches 19 of 20 control mutants at
    833.3 ps; the twentieth is caught by the random ready run with a second
    seed, an extra bench that sign-off does not count at a release
    (Verification, Release 1.2 grade).
  - Release 1.2: two grid trials (M8 straps at 5 µm pitch, M5 and M6 straps
    at 2.7 µm) raised the drop for reasons not found, and were left out
    (run grade02). The grid's M8 and M9 center lines were compared with
    release 1.0's once, by a script of the run; `make check-straps` now
    compares them in `make signoff` (release 1.3's review row R1).
  - Release 1.2: the block takes 2.5% of the 3% IR limit and leaves 0.5
    points to the top; no run of ours has analysed the top's part.
  - Release 1.2: both grades share the cell name, pins and ID, so a top tells
    them apart only by the views it reads (integration notes, Release 1.2).
  - Release 1.3: in shift the bond inputs' hold is checked against scan_clk,
    which reaches the bond receiver about 105 ps after clk_bond would, so
    repair pads the 211 bond inputs with 1,401 more buffers than run lp04
    (about 0.2 mW). In shift those D inputs are not selected, so the padding
    serves only the check that the port budget in shift gives.
  - Release 1.3: the held gate outputs of the test modes rest on the test
    protocol's settling. The netlist controller simulation shows them
    without cell delays, and leaves out the pulse that enters test mode and
    the idle gaps.
  - Releases 1.2 and 1.3 ship `HB1xp67_ASAP7_75t_R` hold buffers, a cell
    that the flow's don't-use list names (358 and 1,591); their route
    scripts keep `-skip_cell_moves` without the list, as released.
  - Release 1.3: the route stage's hold pass pads with a cell that the
    platform's don't-use list names, and 1,555 of its 1,591 buffers pad
    endpoints that already met its margin in every mode and corner (run
    record sp02, Hold pass replay).
  - Release 1.4: the metal-only trial is judged by sign-off's frozen, routing,
    slack and electrical checks and by the clock report; its function (the
    new read bit and the changed ID) was not simulated.
  - The replay of release 1.3's hold pass adds 1,592 buffers where the
    released pass added 1,591, from the same extraction (its trim SPEF has
    the flow's SHA-256). The one buffer's cause was not traced.
  - Releases 1.0 to 1.3 keep, as released, the faults that release 1.4
    mends (design review, rows F1 to F5 and F7; F6, F8 and F9 lie in release
    1.4's seek): two frame starts lost to a full FIFO join the next frame to the
    old frame's open row; a short row's table backlog can drop beats with
    `raster_ready` high; the fast clock gates have no power-up state; the
    FIFO's write reset reaches bond-domain registers and the FIFO macros
    with no register between; the test-mode constraints cut every hold
    check from the resets; and a bond reset that empties the FIFO under a
    beat for which the walker has rewound leaves the next frame walked from
    the wrong entry.
  - Release 1.4: the runs `frame_start_lost`, `short_row_backlog`,
    `seek_double_bit`, `seek_double_bit_run`, `seek_run_ahead` and
    `bond_reset_rewind` are extra benches, since the
    main bench holds sign-off's limit of 12 runs, so sign-off does not run
    them on the netlists and does not count them at a release.
  - Release 1.4: the walker hold check (tests/walker_hold_check.sv) binds
    into the RTL's walker, which sign-off's mutant runs do not build, so
    there it checks nothing; `seek_double_bit` shows a slow seek at the
    ports by the beats that it drops. In `seek_run_ahead` the check alone
    fails the seven later-seek cases on a walker that drops its kept runs
    at the next seek, since reading them again drops no beat there.
  - Release 1.4: a later seek that meets runs kept by an earlier one can
    take up to 4 cycles more for each (a moved probe and the cycle that
    moves it), where the hold bound counts a run of L entries at
    floor(L / 2) cycles; for kept runs under 8 entries the bound can be
    passed by that much (specification, Defect walker). No case of the
    bench keeps a run that short and meets it with a later seek.
  - Release 1.4: the kept-run logic is run only by the extra bench
    `seek_run_ahead`, since the locked bench has no table that makes a seek
    keep a run. At a release, where the main bench alone binds, sign-off
    counts 28 of 30 and 17 of 20 mutants and 97.5% of lines and 94.9% of
    branches (run record sp06); with the extra benches 30 of 30 and 20 of
    20.
  - Release 1.4: the list of kept runs keeps a branch for a run kept and a
    run taken off by one decision, which the seek's rules exclude;
    coverage lists its lines as never run.
  - Release 1.4: the walker keeps 12 runs at a time. A 13th drops the
    farthest, which the walk or a later seek then reads again; the
    assertion `runs_kept_fit` marks it in simulation, and no case of the
    bench reaches it.
  - Release 1.4: `bond_reset_rewind` starts frame Z about 710 clk_bond
    cycles later than the 20 idle cycles of the case that found the fault,
    so that no beat of Z is dropped while the rows ahead of it leave.
  - Release 1.4: the power-up simulation runs on the RTL only. The bench
    takes the resets and test_mode from high to low before the clocks
    start, because the simulator acts on an asynchronous set or clear only
    at a change; with test_mode low from time zero the mended controller
    fails 17 of 24 seeds in simulation.
  - Release 1.4: after a seek, SKIP_COUNT reports the passed entries at up
    to three a cycle, so it can read low for up to about 1,365 clk_pix
    cycles.
  - Release 1.4: with `raster_ready` high no beat is dropped for a backlog
    whose hold bound lies within the FIFO's 120-cycle window (specification,
    Defect walker). A longer one can still drop beats, such as 200
    double-bit entries inside a dead line (a bound of 160 cycles, held 143
    cycles in a trial run of the bench). At the walk's two entries a
    cycle the window holds about 240 such entries.
  - Release 1.4: the clk_pix flops' mean is 327.3 ps, aimed at the middle of
    their window, 7.3 ps above the ISP's 320 ps.
  - Release 1.4: the cells' dynamic power limit, 13.60 mW, is the
    project's own, release 1.3's figure plus 2% and the mends' 558
    registers at 1.26 µW each (specification, Release 1.4); the locked goal
    is the 59.6 mW total. Most of those registers now take a gated clock,
    so the split reads 13.00 mW.
  - Release 1.4: the cells placed rose by 3,835 against run sp05, 1,930
    from synthesis and 1,787 hold cells, most on the transpose registers'
    scan inputs, and the clk_bond flops came out about 13 ps later; neither
    was traced (run record sp06).

## Release 1.4

Release 1.4 is release 1.3's function, registers, ID (0x5244_0101), clocks
and gating at 1,062.5 MHz, laid out anew as a drop-in for release 1.0 with 70
clusters of spare cells through the logic and an ID revision byte that metal
alone can change, and without the hold padding that served no check of the
function (specification, Release 1.4; run records sp01 to sp06). Before its
release eight faults of its RTL and a cut hold check of its test-mode
constraints were mended (design review, Release 1.4 before its release), and
its layout is now run sp06's, built in the working tree from the RTL of
commit f1c40a1. Its sign-off gave SIGNOFF PASS (31 passed), and every one of
the project's own checks and the metal-only trial passed.
`signoff run signoff/readout_slice_spare.toml --release` on the same build,
at commit b8f5fa3's content, then gave SIGNOFF PASS (32 passed). Commit
614e085 then added one bench case, with which sign-off's mutation check
caught every drawn mutant; the release run was not repeated at that commit.
It is not yet released: releases
1.0 to 1.4 have not been signed off in one clean `make signoff` (Status).

What changed against release 1.3:

- Mends of release 1.4's own faults, each a patch of its copy with a test
  that failed before it (run records sp03 to sp06): a frame start that the full FIFO
  drops is carried to the next entry written, so no frame joins another's
  open row (spare/frame_start.patch, run `frame_start_lost`); the walker
  seeks through a table backlog longer than eight entries, so a short row
  no longer drops beats with `raster_ready` high (spare/walker_seek.patch,
  run `short_row_backlog`); the clock controllers' fast gates are open from
  power-up in func (spare/clock_start.patch, `make GRADE=spare
  power-up-sim`); the FIFO's write reset reaches the bond domain and the
  FIFO macros only through a clk_bond register, and the APB request fields
  load without the reset term (spare/fifo_reset.patch, `make GRADE=spare
  reset-paths` and a checker on the RTL); in shift and capture the resets
  keep their hold checks into the domains on scan_clk; a seek probe reads
  on, two entries a cycle, to the first entry without a double-bit error,
  never past the lowest place known not to be behind, and the seek ends
  there, so a run of double-bit entries costs a cycle for every two
  (spare/walker_scan.patch, runs `seek_double_bit` and
  `seek_double_bit_run`); a run that a probe read above the place where the
  seek closes is kept, and the read-ahead, the head and any later seek step
  over it, so it is read once and the beats after the held one pay nothing
  for it (spare/walker_runs.patch, run `seek_run_ahead`); and a bond
  reset that takes a beat for which the walker has rewound out of the FIFO
  clears the rewind mark, so the next frame start rewinds it again
  (spare/walker_rewound.patch, run `bond_reset_rewind`).
- Clock tree: the flops are aimed at 325 ps, the middle of their window, and
  leaf buffers that routing leaves more than 12 ps early are slowed by
  flavor (specification, Release 1.4, Clock tree).

- Spare cells: 70 clusters of 17 cells (two SDFHx1 scan flops, NAND2, NOR2,
  three inverters, AOI22, OAI22, XOR2, a buffer and a TIEHI and TIELO of
  their own), 1,190 cells and 149.0 µm², 2.02% of the cell area, placed by
  the flow on fixed sites before global placement in proportion to each
  region's registers: 4 at the APB edge, 14 in the west band, 41 in the two
  quad channels and the walker channel, 3 and 3 in the north strips and 5
  in the south strip. Every one of the 9,538 registers lies within 22.7 µm
  of a cluster (`make GRADE=spare spare-cells`, limit 25 µm, run sp06). Every spare
  input is on its cluster's ties, every output open, no spare is in a scan
  chain, and each spare flop's clock pin is on its region's ungated clock:
  126 on clk_pix, 6 on clk_bond and 8 on pclk, each inside its domain's
  window. 9 clusters are the nearest to no register; they are there for
  reach. The spare flops' clock pins draw 0.17 mW, counted in the cells'
  dynamic power.
- Revision code: the ID's low byte comes from 16 tie cells, a pair for each
  bit beside its read data port at the west edge, eight nets that a wire and
  a via change (interface, Revision code). The synthesized and routed
  netlists keep the eight nets: the floorplan stage stops unless the
  synthesized netlist has them (FLW-0932 lists them), and the routed netlist
  holds the 16 ties and the eight bit nets (run record sp02).
- Hold padding from need: the route stage's hold pass applies the flow's
  don't-use list and pads only the endpoints under its 10 ps margin (13
  buffers against lp07's 1,591 in run sp01, 8 in run sp06, no `HB1xp67`
  or other `xp` cell in the netlist), and in shift the bond, raster and APB
  ports are unclocked and bounded from the test protocol, so the bond
  inputs carry 1,388 buffers against lp07's 2,435 (`make hold-cells`, run
  sp06). Replayed from release 1.3's
  state before its pass, the pass saw no endpoint of the 1,555 under its
  margin in any mode or corner; it padded them because the router keeps
  slack in hand on endpoints that already meet the margin once the
  derates are on (run record sp02, Hold pass replay).
- Test modes: no case value on `test_se` or on any SE pin; in shift every
  path from or to the functional ports has a bound from the test protocol
  and no hold check, which the scan shift simulation with the functional
  inputs toggling covers (specification, Release 1.4, Test modes).

The figures are run sp06's layout against release 1.3 (run lp07), with run
sp01's, the layout before the mends, beside them. Power is on the locked
workload at TT; every macro figure rests on the kit's typical-only SRAM views
and is an estimate.

| figure | release 1.3 (lp07) | release 1.4 before the mends (sp01) | release 1.4 (sp06) |
|---|---|---|---|
| power, sign-off's figure on the kit's views (goal at most 59.6 mW) | 59.0 mW | 58.9 mW | 59.4 mW |
| macros, with their leakage | 46.3 mW | 46.3 mW | 46.3 mW |
| cells' dynamic power: clock network, flops, logic, spare flops (limit 13.60 mW) | 12.6 mW (3.4, 5.6, 3.6, -) | 12.5 mW (3.4, 5.6, 3.4, 0.17) | 13.00 mW (3.76, 5.71, 3.36, 0.17) |
| setup, SS, every mode (sign-off) | +68.1 ps | +60.1 ps | +45.2 ps |
| hold, SS and FF (sign-off) | +36.0 ps, +12.7 ps | +20.1 ps, +8.7 ps | +28.0 ps, +9.6 ps |
| clk_pix insertion, func and capture: flops, spare flops, macros | 305.9 to 330.4 ps, -, 287.4 to 297.0 ps | 308.5 to 335.7 ps, 307.6 to 335.2 ps, 290.5 to 298.7 ps | 314.6 to 340.4 ps, 319.5 to 339.6 ps, 294.7 to 305.4 ps |
| clk_pix mean insertion | 318.2 ps | 318.7 ps | 327.3 ps |
| clk_bond insertion, with the FIFO macros | 151.1 to 178.4 ps | 149.0 to 177.9 ps | 150.7 to 176.3 ps |
| skew per domain: clk_pix, clk_bond; under scan_clk pix, bond, pclk | 43.0, 27.3; 43.0, 27.3, 2.2 ps | 45.2, 29.0; 45.2, 29.0, 5.0 ps | 45.7, 25.6; 45.7, 25.6, 6.0 ps |
| IR drop, VDD and VSS, on release 1.0's grid (the block's share: 2.5%) | 2.08%, 1.97% | 2.08%, 1.97% | 2.07%, 1.95% |
| clock slew, worst (sign-off) | 40.3 ps | 38.4 ps | 37.0 ps |
| cells placed, SLVT share | 46,229, 2.4% | 45,034, 1.7% | 50,950, 4.0% |
| registers, synthesized cells | 8,980, 33,388 | 8,980, 33,457 | 9,538, 36,798 |
| cell area, routed utilization | 6,695 µm², 55.9% | 6,680 µm², 56.2% | 7,388 µm², 56.9% |
| spare cells | none | 1,190 in 70 clusters, 149.0 µm² | the same; farthest register 22.7 µm |
| hold cells, all stages (`make hold-cells`) | 7,960, 628.7 µm², 0.48 mW | 5,822, 495.8 µm², 0.26 mW | 7,979, 694.0 µm², 0.27 mW |
| buffers behind the bond inputs (of them hold cells) | 2,435 (2,224) | 997 (788) | 1,388 (1,179) |
| hold cells of the route stage's pass | 1,591 | 13 | 8 |
| wire length | 515,297 µm | 507,548 µm | 526,686 µm |
| timed endpoints, exceptions | 79,121, 50 | 79,122, 57 | 83,596, 58 |
| views | views/1.3 | (replaced) | views/1.4 |

The trial of a metal-only fix (`make GRADE=spare spare-trial`, runs sp01
to sp06), on a copy of the routed database: revision bit 1 moved from its TIELO to its
TIEHI (ID 0x5244_0103), and the flop, NOR2, two inverters and AOI22 of the
nearest pclk cluster (spare_02 in run sp06, 31.6 µm away) return
IRQ_ENABLE bit 0, one pclk cycle late, at read bit 8 of 0x004. In run sp06
14 nets were routed again (35.9 µm of wire before, 148.4 µm after), no cell
was added, removed, moved or resized, and sign-off's frozen check with
`base_layers` against release 1.4 passed; routing, slack and electrical
checks in every mode passed (setup +45.1 ps, hold +9.6 ps, against release
1.4's +45.2 and +9.6 ps), and so did the clock report. The trial's function was not
simulated.

- Where it lives: `make GRADE=spare` builds it in build/spare from release
  1.3's patched copy with the patches of spare/ (the revision code, the eight
  RTL mends, and the bench's and model's changes), with constraints/spare,
  flow/spare and its sign-off configuration
  (signoff/readout_slice_spare.toml, with a frozen table against release
  1.0's routed layout). `make signoff` builds and checks it right after
  release 1.0.
- Checks of the project on its layout, besides release 1.3's: the spare
  cell check and its self-test, the revision tie hook's self-test,
  the spare checks' self-test, the hold pass's buffers in every mode and
  corner, the clock pairs against release 1.3, the power split against
  13.60 mW, the equivalence of the routed netlist with the patched RTL, the
  power-up simulation, the reset-path check and its self-test, and the
  metal-only trial.
- CI runs release 1.4's function checks, its placement, equivalence and
  early sign-off in release 1.3's place, and still places release 1.3 on
  its own constraints (Test command).

![Routed layout of release 1.4](runs/sp06.png)

The routed layout of release 1.4, run sp06: the 70 spare clusters in green,
the revision tie pairs in violet at the west edge beside the APB read data
pins, and the 28 RTL clock gates in red.

## Release 1.3

Release 1.3 is release 1.1's function, registers and ID at 1,062.5 MHz with
clock gates ahead of every macro and of four register groups, laid out anew
as a drop-in for release 1.0 (specification, Release 1.3; run records lp01
to lp08). It is commit 2a23895 and its run lp08: `make signoff --record` on
a clean clone rebuilt and signed off releases 1.0, 1.1 and 1.2 byte for
byte, and gave release 1.3 SIGNOFF PASS with every one of the project's own
checks passing and signoff/pending empty. Its record rows are in commit
af1f147. `signoff run signoff/readout_slice_lp.toml --release` then passed
on the same build with nothing open (SIGNOFF PASS, 32 passed, run record
lp08).

Its test modes are constrained by case analysis at the two clock controllers
(specification, Release 1.3, Test modes). In shift each controller's fast
gate, and in capture its scan gate, is closed for the whole mode, and the
constraints hold that gate's output low at the controller's join in place of
the exclusive clock groups between scan_clk and the fast clocks. Every
crossing that then appears is bounded from the interface's test protocol,
and in shift the bond and raster ports are referred to scan_clk, which alone
clocks their registers there. The netlist controller simulation shows both
held values on the routed netlist. This closed the two items of sign-off's
constrained check that runs lp04 to lp06 had left open, which were the
constraints' and not the command's (run record lp07).

The figures are run lp07's layout, which lp08 rebuilt (see the run records),
against release 1.1 (run eco04, split in run lp01). Power is on the locked
workload at TT; every macro figure rests on the kit's typical-only SRAM views
and is an estimate.

| figure | release 1.1 | release 1.3 (lp07) |
|---|---|---|
| power, sign-off's figure on the kit's views (goal at most 78.7 mW) | 98.4 mW | 59.0 mW |
| power, the project's figure, idle macro clock edges at no energy | 66.4 mW | 59.0 mW |
| macros, with their leakage (1.8 mW) | 78.3 mW | 46.3 mW |
| cells' dynamic power: clock network, flops, logic (limit 18.04 mW) | 20.0 mW (5.4, 11.3, 3.3) | 12.6 mW (3.4, 5.6, 3.6) |
| cells' leakage | 0.02 mW | 0.04 mW |
| setup, SS, every mode (sign-off) | +63.2 ps | +68.1 ps |
| hold, FF (sign-off) | +5.4 ps | +12.7 ps |
| clk_pix insertion, func and capture: flops, macros | 307.4 to 332.2 ps, 291.9 to 296.1 ps | 305.9 to 330.4 ps, 287.4 to 297.0 ps |
| flops behind the register gates | (no gates) | 307.6 to 330.4 ps, 4,917 flops behind 8 gates |
| clk_bond insertion, skew per domain in every mode | 138.6 to 155.9 ps, 40.4 and 17.3 ps | 151.1 to 178.4 ps with the FIFO macros; clk_pix 43.0, clk_bond 27.3, scan_clk by domain 43.0, 27.3 and 2.2 ps |
| clock gate enables, setup SS and hold FF | (no gates) | +181.7 ps, +96.7 ps (flow's parasitics) |
| clock gate test enables, capture | (no gates) | +2,502.5 ps within the 7.82 ns bound |
| IR drop, on release 1.0's grid (the block's share: 2.5%) | 2.93% | 2.08% |
| clock slew, worst (sign-off) | 37.9 ps | 40.3 ps |
| cells placed, SLVT share | 40,402, 2.9% | 46,229, 2.4% |
| cell area, routed utilization | 6,198 µm², 55.4% | 6,695 µm², 55.9% |
| wire length | 517,196 µm | 515,297 µm |
| views | views/1.1 | views/1.3 |

Which part of the saving is real: of the 39.4 mW that sign-off's figure
falls, 32.0 mW is the macros' clock-pin energy in cycles where the macro is
idle. The kit's SRAM views charge 1.345 pJ on every clock edge, enabled or
not, and a real SRAM spends far less on an idle edge, so that part rests on
the kit's views alone. The project's figure leaves those edges out for both
releases and falls from 66.4 to 59.0 mW. The cells' dynamic power, which
silicon keeps, falls by 37%, from 20.0 to 12.6 mW (`make power-parts`, which
fails above 18.04 mW).

Against release 1.3's first layout (run lp04, with the clock groups), the
layout of run lp07 has 2,184 more cells and 192 µm² more cell area, and
0.2 mW more power. Most of it is padding on the 211 bond inputs, 2,435
buffers against 1,034: in shift their hold is now checked against scan_clk,
which reaches the bond receiver at about 260 ps against clk_bond's 155 ps,
from the same 100 ps minimum delay at the port. Setup fell from +76.6 to
+68.1 ps and hold at FF from +12.9 to +12.7 ps. The route stage's hold pass
added 1,591 buffers (92.8 µm², 0.03 mW). Of them 1,555 pad endpoints that
already met its 10 ps margin, mostly scan hops between flops of one clk_pix
branch, and 36 serve table and bank inputs that the trim of their clock
branches put under it (`make GRADE=lp hold-buffers`, run record lp07).

- Where it lives: `make GRADE=lp` builds it in build/lp from release 1.1's
  patched copy with `lp/rtl.patch`, with constraints/lp, flow/lp and its
  sign-off configuration (signoff/readout_slice_lp.toml, with a frozen table
  against release 1.0's routed layout). `make signoff` builds and checks it
  after the other three releases.
- Gates: a new wrapper, `scan_clock_gate`, around the kit's integrated clock
  gate with its test enable from `test_se`, in front of each of the 14 macros
  (enabled by the macro's own access; the FIFO has a read and a write gate)
  and of the six transpose window slot groups, the walker's access registers
  and the pixel side's request fields: 26 gates.
- Checks of the project on its layout: the clock report with a row for each
  gate, the register gate checkers (`make lp-gate-check`, and an extra bench),
  the strap check against release 1.0's DEF (`make check-straps`, also on
  release 1.2) and its self-test, the path classes with the gates' enables and
  test enables and its self-test, the clock pairs of each mode (`make
  clock-pairs`), the hold pass's buffers by group (`make hold-buffers`) and
  its self-test, the proofs of the two register-gated modules without macros
  against release 1.1's RTL, the scan shift with every gate's functional
  enable held at 0, the netlist controller simulation with the held gate
  outputs, and the equivalence of the routed netlist with the patched RTL.
- CI runs release 1.3's function checks, its placement, its early sign-off
  and the module proofs (Test command).
- Not done: the FIFO's read enable is not narrowed (specification, Release
  1.3, Gating plan). Review row R3 (the grade's two grid trials that raised
  the drop) stays open, since release 1.3 keeps release 1.0's grid.

![Routed layout of release 1.3](runs/lp07.png)

The routed layout of release 1.3, run lp07, with the 26 RTL clock gates
marked in red: one at the clock pin corner of each bank, the FIFO's and the
tables' gates in the west band beside their macros, and the register gates in
the logic channels.

## Release 1.2

Release 1.2 is the 1,200 MHz grade of release 1.1, commit 7d90f13 and its run
grade04 (run records grade01 to grade04). It is release 1.1's function, ID,
model and bench, laid out anew so that clk_pix closes at 833.3 ps, for a product
whose ISP runs at 1,200 MHz; the 1,062.5 MHz product keeps release 1.1. On a
clean clone, `make signoff` rebuilt and signed off releases 1.0 and 1.1 as
before and then the grade: SIGNOFF PASS for all three configurations, every
one of the project's own checks passing on all three layouts and
signoff/pending empty. `signoff run signoff/readout_slice_1200.toml --release`
then passed on the same build with nothing open.

- Where it lives: `make GRADE=1200` builds it in build/1200 from the patched
  copy of the RTL, with its own constraints (constraints/1200, where
  `clock.tcl` holds the period and the nine bounds that follow it), a flow
  configuration that includes the release's (flow/1200), its sign-off
  configuration (signoff/readout_slice_1200.toml, with a frozen table against
  release 1.0's routed layout) and its views (views/1.2). Release 1.0's
  constraints and flow are untouched.
- What changed in the layout: release 1.0's die and core set explicitly, the
  grid (M5 straps at half the pitch, M8 and M9 straps 2.0 µm wide on the same
  center lines) for the block's 2.5% share of the IR limit, and a hold pass
  after the last clock change in the route stage, with every cell and clock
  net held and only its buffers routed. Synthesis and repair at 833.3 ps closed
  every class that the period put at risk, so no placement constraint, useful
  skew or RTL change was needed (specification, Release 1.2).
- The clock report of the grade holds 80 ps of skew in every domain under
  scan_clk too. The 132.5 ps that releases 1.0 and 1.1 report for the pclk
  domain under scan_clk is the two clock controllers' scan-enable flops, which
  scan_clk clocks ahead of every tree; the grade's report lists them apart
  (the pclk domain's flops span 1.5 ps).
- Signed off as release 1.1, at 833.3 ps: function (the bench at 833.3 ps,
  gate-level runs, coverage, mutants), equivalence, crossings, timing in every
  mode and corner, port budgets, electrical rules, placement, routing, grid,
  IR within the share, LVS, DRC, the frozen outline and pins, and the
  committed views. The netlist is proved equal to the patched RTL by the
  project's equivalence check.
- Estimates: every path through a macro, the power and the IR drop rest on the
  kit's typical-only SRAM views.

| figure | release 1.1 (eco04) | release 1.2 (grade04) |
|---|---|---|
| clk_pix period | 941.2 ps | 833.3 ps |
| setup, SS | +63.2 ps | +61.0 ps (worst path from raster_ready) |
| hold, SS and FF | +31.6 ps, +5.4 ps | +33.5 ps, +12.2 ps |
| clk_pix flops insertion | 307.4 to 332.2 ps, mean 319.2 | 313.8 to 334.1 ps, mean 322.4 |
| placed cells | 40,402 | 40,731 |
| hold buffers | 2,196 | 2,884 (358 from the hold pass) |
| SLVT cells | 1,175 (2.9%) | 2,066 (5.1%) |
| cell area, start and routed utilization | 6,198 µm², 53.1%, 55.4% | 6,245 µm², 53.2%, 55.5% |
| wire length | 517,196 µm | 502,925 µm |
| grid | release 1.0's | M5 straps at 2.7 µm pitch, M8 and M9 2.0 µm wide |
| IR drop, VDD and VSS | 2.93%, 2.78% | 1.81%, 1.79% |
| power, workload, TT: total, macros, other dynamic, leakage | 98.4, 78.3, 18.2, 1.83 mW | 109.8, 87.5, 20.5, 1.85 mW |
| views | views/1.1 | views/1.2 |

The cell area grows by 0.8% and the routed utilization by 0.1 point. The
grade has 688 more hold buffers (358 of them from the hold pass, the rest from
repair), while synthesis at 833.3 ps gave 55 fewer cells than release 1.1's
patched synthesis at 941.2 ps. The
period took 891 more cells into SLVT, all chosen by synthesis and repair, still
far from the 25% limit. Dynamic power rises 12%, close to the clock rate's
12.9%, because clk_bond's side stays at 500 MHz; leakage rises 1%.

![Routed layout of release 1.2](runs/grade04.png)

The routed layout of release 1.2, run grade04: the same floorplan as release
1.0, the defect tables and the FIFO row in the west band and the two bank
quads each around its logic channel, with the walker between the tables' read
pins and the FIFO row.

## Release 1.1

Release 1.1 is commit 1efe945 and its run eco04 (run record eco04). It adds
CORRECTED_COUNT at 0x130, the pixels that the median replaced in the last
frame, and the ID 0x5244_0101, as a functional ECO on release 1.0's routed
database. On a clean clone, `make signoff` rebuilt release 1.0 and signed it
off, made the ECO and signed it off: SIGNOFF PASS for both configurations,
every one of the project's own checks passing on both layouts and
signoff/pending empty. `signoff run signoff/readout_slice_eco.toml --release`
then passed on the same build with nothing open, its record check comparing
the renewed runs/signoff.csv. The lock checks compared the specification's
locked files.

- The change: the RTL, model and bench changes are the patches of eco/
  (interface, Corrected count; specification, Corrected count). The ECO copies
  the new registers' logic from a synthesis of the patched RTL, joins it to
  release 1.0's netlist at registers, named cells and ports, adds terms to the
  read data, access error and ID, places the 644 new cells in free sites,
  gives the 74 new scan flops leaf buffers of their own under the gated
  clk_pix tree and a place in the chains, repairs the new paths and routes the
  touched nets again (Verification, Release 1.1 ECO).
- Signed off, besides all that release 1.0 signs off: release 1.0's ports,
  pins, pin order, outline and cell places kept (frozen), the ECO's netlist
  equal to the whole patched RTL's synthesis (equiv) and, by the project's
  own check, to the patched RTL, the goals on added, moved and rerouted
  cells, and the committed views of views/1.1.
- Estimates: as for release 1.0, every path through a macro, the power and
  the IR drop rest on the kit's typical-only SRAM views.
- Reproduction: the working tree's own build of the same commit gave the same
  netlist, DEF and parasitics.

| figure | release 1.0 (route07) | release 1.1 (eco04) |
|---|---|---|
| setup, SS | +62.0 ps | +63.2 ps |
| hold, SS and FF | +31.7 ps, +5.4 ps | +31.6 ps, +5.4 ps |
| clk_pix flops insertion | 309.6 to 331.8 ps, mean 318.0 | 307.4 to 332.2 ps, mean 319.2 |
| placed cells | 39,758 | 40,402 (644 added, none moved) |
| flops in each clk_pix chain | 588 or 589 | 593 or 594 |
| cell area, utilization | 6,119 µm², 55.3% | 6,198 µm², 55.4% |
| wire length | 493,174 µm | 517,196 µm (816 nets routed again) |
| IR drop, VDD and VSS | 2.93%, 2.78% | 2.93%, 2.78% |
| power, workload, TT | 98.4 mW | 98.4 mW |
| registers, APB | ID 0x5244_0100, 0x130 errors | ID 0x5244_0101, CORRECTED_COUNT at 0x130 |
| views | views/ | views/1.1 |

## Release 1.0

Release 1.0 is commit 2f60499 and its run route07 (run record route07). On a
clean clone, `make signoff` ended in SIGNOFF PASS, with every one of the
project's own checks passing and signoff/pending empty, and `signoff run
signoff/readout_slice.toml --release` passed on the same build with nothing
open. The lock check compared the specification's locked limits.

- Signed off: the function (bench on the RTL and on the synthesized and
  routed netlists, coverage, mutants), equivalence with the RTL, the
  crossings, setup and hold in func, shift and capture at SS, TT and FF with
  extracted parasitics, the port budgets, slew, capacitance and fanout,
  placement, routing, the power grid, LVS against the database and DRC, and
  the committed hand-off views, which equal the rebuilt ones.
- Estimates: every path through a macro, the power (98.4 mW, 78.3 of it in the
  macros) and the IR drop rest on the kit's typical-only SRAM views.
- Listed, with reasons under Status: the test_modes pulse count on the routed
  netlist, the DRC windows and stock rules, two compare points of sign-off's
  RTL check, the scan_clk spread in the pclk domain, the +5.4 ps hold margin at
  FF, the extra benches at a release, and the ready share that the ISP must
  keep.
- Reproduction: a second clean build at 8 threads gave the same netlist and
  parasitics; the GDS differs only in the dates stamped in its headers.

## Hand-off views

`make views` writes release 1.0's to build/views from its routed database,
`make LAYOUT=eco views` release 1.1's to build/eco/views, `make GRADE=1200
views` release 1.2's to build/1200/views, `make GRADE=lp views` release
1.3's to build/lp/views and `make GRADE=spare views` release 1.4's to
build/spare/views. The small views are committed, release 1.0's in views/
and the others in views/1.1, views/1.2, views/1.3 and views/1.4 (each with a
note in its folder), and each configuration's rebuilt check holds them equal
to the rebuilt ones. Release 1.1's abstract equals release 1.0's. Release 1.2's
has the same outline and pins and wider M8 and M9 supply straps on the same
center lines. Release 1.3's has release 1.0's outline, pins and straps, and
its shift and capture models follow its test modes by case analysis.
Release 1.4's has release 1.0's outline, pins and straps; its shift models
carry the functional ports, which are unclocked in shift, as setup and
output arcs, and its clock report lists the spare flops apart.

| view | file | committed |
|---|---|---|
| GDS | readout_slice.gds | no |
| netlist with scan chains | readout_slice.v | no |
| parasitics | readout_slice.spef | no |
| sums of the three above | SHA256SUMS | no |
| abstract | readout_slice.lef | yes |
| timing models, each mode at SS, TT and FF, each from a session of its own | readout_slice_{func,shift,capture}_{ss,tt,ff}.lib | yes |
| constraints of each mode, resolved on the routed layout | readout_slice_{func,shift,capture}.sdc | yes |
| clock insertion and skew per domain and mode | clock_insertion.rpt | yes |
| chain order and polarity | scan_chains.tsv | yes |

The timing models leave out the ports' driving cells, which the top supplies,
and the exceptions that end inside the block. The macros' timing is typical
only, so the models' macro paths are estimates.

## Test command

    make ci

It runs, side by side, `signoff run signoff/readout_slice.toml --only
lock,design,bench,mutants,coverage` for release 1.0, the same for the ECO's
configuration on the patched copy of the sources (`make eco-check-function`,
which applies the patches of eco/ first) and for release 1.4's patched copy
(`make GRADE=spare check-function`, with the patches of eco/, lp/ and
spare/). Then come the controller simulation, the flow through
placement with its floorplan and scan check and the equivalence of the
placed netlist with the RTL, the scan shift and reset simulations on the
placed netlist, the grade's and release 1.3's flows through placement
(`make GRADE=1200 place`, `make GRADE=lp place`, the latter on release
1.3's own constraints), the proofs of release 1.3's register-gated modules
against release 1.1's (`make GRADE=lp lp-module-equivalence` and its
self-test), release 1.4's flow through placement with its floorplan check and
equivalence (`make GRADE=spare flow`), release 1.4's power-up simulation
and reset-path check with its self-test, and `signoff run --early` on release
1.0's, the grade's and release 1.4's placed layouts, side by side. Release
1.4 takes release 1.3's place in the function and early checks, since its
RTL is release 1.3's with the revision code and the mends. `.ci/run` calls it.

`make signoff` rebuilds every stage from a clean build to GDS, writes the clock
report and the hand-off views, and runs the whole sign-off command, which also
compares the committed views with the rebuilt ones and plants the project's
own faults in copies. Then come the project's own checks on the routed layout:
the clock report's self-test, which must fail on the placed layout, SLVT share
and utilization (`check-layout`, with a self-test that must fail on an
all-SLVT copy), the floorplan and scan check, the worst paths by class
(`path-classes`), the controller simulation, the netlist controller
simulation and its self-test, the scan shift and four-state reset simulations
on the routed netlist and the layout picture. Right after release 1.0's
layout it builds release 1.4 (`make GRADE=spare final`), writes its clock
report and views and runs the sign-off command on its configuration, then,
on its layout, the own checks that release 1.3 has, with the spare cell check, the
revision tie and spare checks' self-tests, the power-up simulation, the
reset-path check and its self-test, the power split against
13.60 mW, the hold pass's buffers, the clock pairs, the equivalence of its
routed netlist with the patched RTL and the metal-only trial
(`make GRADE=spare spare-trial`). Then it makes the ECO on release 1.0's
routed database (`make eco`), writes release 1.1's clock report and views,
runs the sign-off command on the ECO's configuration and the same own checks
on the ECO's layout, and proves the ECO's netlist equal to the patched RTL
(`make eco-equivalence`). Last it builds the 1,200 MHz grade from synthesis to
GDS (`make GRADE=1200 final`), writes its clock report and views, runs the
sign-off command on the grade's configuration, the same own checks on the
grade's layout at 833.3 ps and the equivalence of its netlist with the patched
RTL. Then it builds release 1.3 (`make GRADE=lp final`) and runs the same
on it, with the strap check against release 1.0's DEF and its self-test, the
register gate checkers, the path classes' self-test, the power split
(`make power-parts`, which fails if the cells' dynamic power exceeds
18.04 mW), the hold pass's buffers by group and its self-test, and the clock
pairs of each mode. Run sp02 reached the end of release 1.4's part in 1 hour 34 minutes, with its flows on 8 threads and its sign-off at 8 jobs; run lp08 took 2 hours 21 minutes for four releases on an earlier machine. `make signoff` now runs each sign-off at 14 jobs (`SIGNOFF_JOBS`), at which release 1.4's sign-off took 45.8 minutes and its own checks and the metal-only trial 18.5 more (run sp06). It runs outside
CI. `make
eco-trial` runs the ECO's join and placement alone and judges them by the
frozen check, and `make grade-ir-trial` runs the IR trial of release 1.1's
layout at the grade's power.

`make controller-sim` runs the clock controller simulation, the hand-off
deliverable, and prints one line per case (Verification, Controller
simulation).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file; rtl/files.f lists it |
| macros/ | simulation models of the three SRAM macros |
| model/, tb/ | reference model and the self-checking testbench |
| eco/ | release 1.1: the patches of the RTL, model and bench, the ECO's design description, its added terms and the join, placement, repair and routing scripts |
| design_1200.json | release 1.2's design description: the patched copy with clk_pix at 0.833333 ns |
| lp/ | release 1.3: the RTL patch with the clock gates and its design description |
| spare/ | release 1.4: the RTL patch with the revision code, its design description and the metal-only trial's script |
| tests/ | the clock controller simulations on the RTL and on a netlist, their broken inputs, and the scan and reset simulations |
| constraints/ | SDC for the func, shift and capture modes; constraints/1200, constraints/lp and constraints/spare hold the grade's and releases 1.3 and 1.4's sets |
| flow/ | floorplan, macro, pin, power-grid, scan and placement hooks; flow/1200, flow/lp and flow/spare hold the grade's and releases 1.3 and 1.4's configurations and hooks |
| scripts/ | floorplan and scan check, clock report, layout check, path classes, views, layout picture, spare cell check, hold reports and the hold pass replay |
| views/ | the committed hand-off views of release 1.0, and of releases 1.1 to 1.4 in views/1.1, views/1.2, views/1.3 and views/1.4 |
| signoff/ | sign-off configurations of release 1.0, of the ECO, of the grade, of releases 1.3 and 1.4 and of the metal-only trial, the specification's locked limits and the pending list |
| tools/ | the tool bindings; tools/README.rst names the tools and versions |
| doc/ | specification, interface, design review, verification, integration notes |
| runs/ | the runs table and a record of each run that decided something |

## Tools

Sign-off is the machine's `signoff` command. Synthesis, layout, simulation and
equivalence tools, and their versions, are listed in tools/README.rst. The flow
uses OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 kit that it holds.
