# Readout slice

The readout slice is the hybrid-bond pixel readout of one 4,096-column half of
a stacked 50-megapixel image sensor's logic die, in ASAP7 at 1,062.5 MHz (SS).
It takes one bond beat of 16 12-bit codes per 500 MHz clk_bond cycle, crosses
it into clk_pix through a FIFO of four register-file macros, flags pixels from
a SEC-DED defect table and the bond parity, buffers a cluster row in eight
256×256 SRAM banks and sends raster lines of 16 pixels a cycle to the ISP,
with each flagged pixel replaced by the median of its same-color neighbors.
The block is flat: 39,987 placed cells (33,043 from synthesis) and 14 SRAM
macros in a 314 × 209 µm core.

![Routed layout](runs/route03.png)

The routed layout of runs route03 and route04, which built it from the same
flow files with the same figures and the same picture
(scripts/layout_picture.py draws its placed cells and macros from the final
DEF, without fill and taps): the defect tables and the FIFO row in the west
band, and the two bank quads, each around its logic channel. Run route04,
`make signoff` from a clean build of commit 20676b8, ended in SIGNOFF PASS
with every check of the sign-off command passing (runs/route04.rst).

## Targets

Figures name the run that made them (runs/runs.rst). Figures that rest on the
kit's typical-only SRAM views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS, 5% OCV | 0 ps | +87.4 ps | route04 |
| hold at SS and FF, every mode | 0 ps | +24.5 ps (SS), +6.3 ps (FF) | route04 |
| clk_pix insertion, func and capture | 280 to 350 ps | flops 306.7 to 329.9 ps, macros 287.2 to 293.3 ps | route04 |
| clk_pix mean insertion | near 320 ps | 315.5 ps | route04 |
| clk_bond insertion | at most 350 ps | 133.1 to 173.6 ps | route04 |
| skew per domain, every mode | at most 80 ps | clk_pix 42.7 ps, clk_bond 40.5 ps | route04 |
| SLVT share of cells | at most 25% | 3.4% | route04 |
| outline | about 3:2 | 314.2 × 209.2 µm core, 1.50 | route04 |
| starting utilization | 53% | 53.1% (54.9% placed, 55.1% routed) | route04 |
| signal and supply layers | M1–M7, M8–M9 | held by the floorplan check and the sign-off routing check | route04 |
| static IR drop per rail | 3% | VDD 2.94%, VSS 2.78% | route04 |
| power, workload, TT | none | 98.8 mW, 78.3 mW of it in the macros (estimate) | route04 |
| raster time per row, ready high | 1,024 cycles | 1,024 | route04 |
| last beat to first raster pixel | 32 clk_pix cycles | 21 | route04 |
| controller simulation | two full-period pulses per capture, none in shift, none under half a period | passes | route04 |
| coverage | 90% of lines and branches | lines 100%, branches 99.7% | route04 |
| planned size | about 50,000 cells | 39,987 placed at READ_WINDOW 3 (30,992 at 2) | route04, place04 |

Route04 ran `make signoff` on a clean clone of commit 20676b8 and ended in
SIGNOFF PASS. Mutants: 30 of 30 and 20 of 20 caught (doc/verification.rst).
The design is flat, so there is no partition to time against the top and no
flat-timing script; sign-off times the whole block.

## Status

- Done: the specification and interface, the reference model, the full RTL at
  READ_WINDOW 3, the testbench with its mutants and coverage, constraints for
  func, shift and capture, and the flow from synthesis to GDS with scan
  chains, clock trees from our own hooks, routing, fill and the hand-off views.
- Route04 (commit 20676b8) is signed off: SIGNOFF PASS in func, shift and
  capture at SS, TT and FF, with signoff/pending empty. The project's own
  checks (clock insertion, SLVT and utilization, floorplan and scan,
  controller, scan shift and reset simulations, views) all passed in the same
  run. Route03, the run before it, failed only the test_modes run on the
  routed netlist and the record; the bench fix (commit 2f1258e) and route03's
  record closed both.
- RTL freeze: the RTL (rtl/ and the macro models in macros/) is frozen at
  commit 36bdd21. A later RTL change names in its commit message the report,
  review item or failing test that calls for it. Coverage runs in CI.
- Known gaps: the fill-tag wrap after 65,535 rows is not reached by the bench;
  the row-1535 keys are tested against lower rows that share their low bits,
  not on row 1535 itself; on the routed netlist the test_modes run bounds the
  capture pulses (at most two output changes) rather than counting exactly
  two; the sign-off DRC deck runs on 141 of 704 windows per run; three compare
  points of the RTL check (u_defect_walker.event_parity[3:1]) rest on random
  simulation, not a proof; the scan_clk tree reaches the pclk domain's flops
  over 131.8 ps, for which no target is set (its shift paths pass hold).
- The locked size limit plans 100,000 cells, twice the requirements' "about
  50,000"; the block's 39,987 placed cells pass under either.

## Hand-off views

`make views` writes them to build/views from the routed database.

| view | file |
|---|---|
| GDS | readout_slice.gds |
| abstract | readout_slice.lef |
| timing model, SS, TT and FF, each from a session of its own | readout_slice_ss.lib, readout_slice_tt.lib, readout_slice_ff.lib |
| netlist with scan chains | readout_slice.v |
| chain order and polarity | scan_chains.tsv |
| parasitics | readout_slice.spef |
| constraints of each mode, resolved on the routed layout | readout_slice_func.sdc, readout_slice_shift.sdc, readout_slice_capture.sdc |
| clock insertion and skew per domain and mode | clock_insertion.rpt |

The timing models leave out the ports' driving cells, which the top supplies.
The macros' timing is typical only, so the models' macro paths are estimates.

## Test command

    make ci

It runs `signoff run signoff/readout_slice.toml --only lock,design,bench,mutants,coverage`,
the controller simulation, the flow through placement with its floorplan and scan
check and the equivalence of the placed netlist with the RTL, the scan shift and
reset simulations on the placed netlist, and `signoff run --early` on the placed
layout. `.ci/run` calls it.

`make signoff` rebuilds every stage from a clean build to GDS and runs the whole
sign-off command, then the project's own checks on the routed layout: clock
insertion and skew per domain and mode (`clock-report`, with a self-test that
must fail on the placed layout), SLVT share and utilization (`check-layout`,
with a self-test that must fail on an all-SLVT copy), the floorplan and scan
check, the controller simulation, the scan shift and four-state reset
simulations on the routed netlist, the hand-off views and the layout picture.
It takes about 50 minutes on 8 threads and runs outside CI.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file; rtl/files.f lists it |
| macros/ | simulation models of the three SRAM macros |
| model/, tb/ | reference model and the self-checking testbench |
| tests/ | the clock controller simulation and its broken controllers |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | floorplan, macro, pin, power-grid, scan and placement hooks |
| scripts/ | floorplan and scan check, layout picture |
| signoff/ | sign-off configuration and the specification's locked limits |
| tools/ | the tool bindings; tools/README.rst names the tools and versions |
| doc/ | specification, interface, design review, verification |
| runs/ | the runs table and a record of each run that decided something |

## Tools

Sign-off is the machine's `signoff` command. Synthesis, layout, simulation and
equivalence tools, and their versions, are listed in tools/README.rst. The flow
uses OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 kit that it holds.
