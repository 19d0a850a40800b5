# Readout slice

The readout slice is the hybrid-bond pixel readout of one 4,096-column half of
a stacked 50-megapixel image sensor's logic die, in ASAP7 at 1,062.5 MHz (SS).
It takes one bond beat of 16 12-bit codes per 500 MHz clk_bond cycle, crosses
it into clk_pix through a FIFO of four register-file macros, flags pixels from
a SEC-DED defect table and the bond parity, buffers a cluster row in eight
256×256 SRAM banks and sends raster lines of 16 pixels a cycle to the ISP,
with each flagged pixel replaced by the median of its same-color neighbors.
The block is flat: 39,758 placed cells (33,043 from synthesis) and 14 SRAM
macros in a 314 × 209 µm core.

![Routed layout](runs/route05.png)

The routed layout of runs route05 to route07, which built it byte for byte
alike (scripts/layout_picture.py draws its placed cells and macros from the
final DEF, without fill and taps): the defect tables and the FIFO row in the
west band, and the two bank quads, each around its logic channel. Run route07,
`make signoff` from a clean build of commit 2f60499 followed by `signoff run
--release`, is release 1.0 (its run record, route07).

## Targets

Figures name the run that made them (the runs table in runs/). Figures that rest on the
kit's typical-only SRAM views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +62.0 ps | route07 |
| hold at SS and FF, every mode | 0 ps | +31.7 ps (SS), +5.4 ps (FF) | route07 |
| clk_pix insertion, func and capture | 280 to 350 ps | flops 309.6 to 331.8 ps, macros 291.5 to 295.8 ps | route07 |
| clk_pix mean insertion | near 320 ps | 318.0 ps | route07 |
| clk_bond insertion | at most 350 ps | 138.6 to 155.9 ps | route07 |
| skew per domain, every mode | at most 80 ps | clk_pix 40.3 ps, clk_bond 17.3 ps | route07 |
| SLVT share of cells | at most 25% | 2.5% | route07 |
| outline | about 3:2, at most 68,200 µm² | 314.2 × 209.2 µm core, 1.50; die 67,963 µm² | route07 |
| starting utilization | 53% | 53.1% (55.3% routed) | route07 |
| signal and supply layers | M1–M7, M8–M9 | held by the floorplan check and the sign-off routing check | route07 |
| static IR drop per rail | 3% | VDD 2.93%, VSS 2.78% | route07 |
| power, workload, TT | none | 98.4 mW, 78.3 mW of it in the macros (estimate) | route07 |
| raster time per row, ready high | 1,024 cycles | 1,024 | route07 |
| last beat to first raster pixel | 32 clk_pix cycles | 21 | route07 |
| controller simulation | two full-period pulses per capture, none in shift, none under half a period | passes, 8 cases | route07 |
| coverage | 90% of lines and branches | lines 100%, branches 100% (99.7% without the extra benches) | route07 |
| planned size | about 40,000 placed cells (specification, Frame-slice banks) | 39,758 placed, 33,043 synthesized, limit 80,000 | route07 |

Route07 ran `make signoff` on a clean clone of commit 2f60499 and ended in
SIGNOFF PASS, with the same figures as route05 (commit 56f71d1), whose record
holds the analysis. Mutants: 30 of 30 and 20 of 20 caught (Verification).
The design is flat, so there is no partition to time against the top and no
flat-timing script; sign-off times the whole block.

## Worst paths by class

Setup at SS and hold at FF on the flow's extracted parasitics (`make
path-classes`, runs route05 to route07, alike). Sign-off extracts its own
parasitics and reads the worst setup path 21 ps better. The full table, with
depth and limits, is in route05's run record.

| class | setup, SS | hold, FF |
|---|---|---|
| clk_pix register to register | +40.4 ps | +11.2 ps |
| bank read into the transpose registers | +289.2 ps | +165.2 ps |
| walker compare and advance | +134.1 ps | +11.9 ps |
| FIFO read data into the walker | +135.2 ps | +11.9 ps |
| macro inputs, macro outputs | +113.0, +58.7 ps | +7.1, +144.3 ps |
| clk_bond register to register, bond inputs | +891.9, +913.8 ps | +13.8, +37.1 ps |
| raster_ready, raster outputs | +94.7, +181.7 ps | +18.6, +41.5 ps |
| APB ports, pclk register to register | +922.1, +9021.3 ps | +7.3, +16.0 ps |
| crossings (bounded paths) | +359.3 ps or more | cut |
| scan enable (capture bound 7.82 ns) | +2,435.5 ps | +134.6 ps |
| scan in, scan out | +5,048.2, +1,171.3 ps | +27.4, +127.2 ps |
| test-mode resets, capture selects | +1,228.9 ps or more, +889.9 ps | cut |

## Status

- Done: the specification and interface, the reference model, the full RTL at
  READ_WINDOW 3, the testbench with its mutants and coverage, constraints for
  func, shift and capture, and the flow from synthesis to GDS with scan
  chains, a scan enable tree, clock trees from our own hooks, routing, fill
  and the hand-off views.
- Release 1.0 is run route07 (commit 2f60499), below. Route06 (commit
  0d8e6b8) passed the same way, before the abstract gained its SYMMETRY
  statement.
- Route05 (commit 56f71d1) was signed off under the specification's current
  limits: SIGNOFF PASS in func, shift and capture at SS, TT and FF, with
  signoff/pending empty. Of the project's own checks in the same run, all
  passed but the floorplan and scan check, which found the scan enable tree's
  buffers with open supply pins on the placed layout. Commit 27cbf6b joins
  them at once; a later stage had joined them, so the routed netlist, DEF and
  parasitics are unchanged. The findings of the review of route04 are closed
  as the design review lists.
- RTL freeze: the RTL (rtl/ and the macro models in macros/) is frozen at
  commit 36bdd21. A later RTL change names in its commit message the report,
  review item or failing test that calls for it. None has been needed.
  Coverage runs in CI.
- Known gaps:
  - On the routed netlist the test_modes run checks two capture changes on
    consecutive edges but cannot rule out a third pulse, because after a shift
    the flops behind the ports hold scan data that the bench cannot place
    (Verification, Testbench). The controller simulation counts exactly two.
  - The sign-off DRC deck runs on 141 of 704 windows per run, and 51,996
    markers in 15 rules that stock blocks break too are not judged.
  - Two compare points of sign-off's RTL check
    (u_defect_walker.event_parity[2:1]) rest on random cycles. The project's
    equivalence check proves the placed netlist equal to the RTL in full,
    these bits included (Verification, Equivalence with the RTL).
  - The scan_clk tree reaches the pclk domain's flops over 132.5 ps, for which
    no target is set (its shift paths pass hold).
  - Hold at FF is +5.4 ps, on a bank write-data bit. The trim of the macro
    clock branches after routing slows them after hold repair, which takes
    this margin; a hold pass after the trim is the next step.
  - Sign-off counts the extra benches (the fill-tag wrap and row 1535) for
    coverage except at a release, where branches read 99.7%.
  - The slowest ready pattern that the bench drives (35% high) leaves a row
    11% longer than the 240 frames/s row period; the ISP must keep ready high
    for at least 1,024 of every 2,882 cycles (integration notes, Frame rate).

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

`make views` writes them to build/views from the routed database. The small
views are committed in views/ (Hand-off views, in that folder), and sign-off's rebuilt check
holds them equal to the rebuilt ones.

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

It runs `signoff run signoff/readout_slice.toml --only lock,design,bench,mutants,coverage`,
the controller simulation, the flow through placement with its floorplan and scan
check and the equivalence of the placed netlist with the RTL, the scan shift and
reset simulations on the placed netlist, and `signoff run --early` on the placed
layout. `.ci/run` calls it.

`make signoff` rebuilds every stage from a clean build to GDS, writes the clock
report and the hand-off views, and runs the whole sign-off command, which also
compares the committed views with the rebuilt ones and plants the project's
own faults in copies. Then come the project's own checks on the routed layout:
the clock report's self-test, which must fail on the placed layout, SLVT share
and utilization (`check-layout`, with a self-test that must fail on an
all-SLVT copy), the floorplan and scan check, the worst paths by class
(`path-classes`), the controller simulation, the scan shift and four-state
reset simulations on the routed netlist and the layout picture. It takes about
55 minutes on 8 threads and runs outside CI.

`make controller-sim` runs the clock controller simulation, the hand-off
deliverable, and prints one line per case (Verification, Controller
simulation).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file; rtl/files.f lists it |
| macros/ | simulation models of the three SRAM macros |
| model/, tb/ | reference model and the self-checking testbench |
| tests/ | the clock controller simulation, its broken controllers and the scan and reset simulations |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | floorplan, macro, pin, power-grid, scan and placement hooks |
| scripts/ | floorplan and scan check, clock report, layout check, path classes, views, layout picture |
| views/ | the committed hand-off views of the signed-off run |
| signoff/ | sign-off configuration and the specification's locked limits |
| tools/ | the tool bindings; tools/README.rst names the tools and versions |
| doc/ | specification, interface, design review, verification, integration notes |
| runs/ | the runs table and a record of each run that decided something |

## Tools

Sign-off is the machine's `signoff` command. Synthesis, layout, simulation and
equivalence tools, and their versions, are listed in tools/README.rst. The flow
uses OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 kit that it holds.
