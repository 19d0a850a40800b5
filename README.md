# Readout slice

The readout slice is the hybrid-bond pixel readout of one 4,096-column half of
a stacked 50-megapixel image sensor's logic die, in ASAP7 at 1,062.5 MHz (SS).
It takes one bond beat of 16 12-bit codes per 500 MHz clk_bond cycle, crosses
it into clk_pix through a FIFO of four register-file macros, flags pixels from
a SEC-DED defect table and the bond parity, buffers a cluster row in eight
256×256 SRAM banks and sends raster lines of 16 pixels a cycle to the ISP,
with each flagged pixel replaced by the median of its same-color neighbors.
The block is flat: 37,059 placed cells and 14 SRAM macros in a 314 × 209 µm core.

![Placed layout](runs/place05.png)

The placed layout of run place05 (scripts/layout_picture.py draws it from the
placed DEF): the defect tables and the FIFO row in the west band, and the two
bank quads, each around its logic channel. The block is routed but **not signed off**.

## Targets

Figures name the run that made them (runs/runs.rst). Figures that rest on the
kit's typical-only SRAM views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| clk_pix setup at SS, 5% OCV, placed | 0 ps | +3.3 ps, ideal clocks | place06 |
| clk_bond, pclk setup at SS | 0 ps | met at placement, ideal clocks | place05 |
| setup, every mode, SS, routed | 0 ps | +75.5 ps | route02 |
| hold at SS and FF, routed | 0 ps | +7.6 ps (FF) | route02 |
| clk_pix insertion, func and capture | 280 to 350 ps | 269.4 to 325.8 ps (macros below the floor) | route01 |
| clk_bond insertion | at most 350 ps | 137.4 to 169.8 ps | route01 |
| skew per domain | at most 80 ps | clk_pix 56.4 ps, clk_bond 32.3 ps | route01 |
| SLVT share of cells | at most 25% | 1.0% placed | place06 |
| outline | about 3:2 | 314.3 × 209.2 µm core, 1.50 | place05 |
| starting utilization | 53% | 53.1% (54.9% placed) | place05 |
| signal and supply layers | M1–M7, M8–M9 | held by the floorplan check | place05 |
| static IR drop per rail | 3% | 3.12% (VSS), missed | route02 |
| raster time per row, ready high | 1,024 cycles | 1,024 | bench workload |
| last beat to first raster pixel | 32 clk_pix cycles | 21 | bench workload |
| controller simulation | two full-period pulses per capture, none in shift, none under half a period | passes | controller-sim |
| planned size | about 50,000 cells | 37,059 at READ_WINDOW 3 (30,992 at 2) | place05, place04 |

The bench figures come from `signoff run --only bench` on commit fa4d319.
Mutants: 30 of 30 and 20 of 20 caught; coverage: lines 100%, branches 99.7%
(doc/verification.rst).

## Status

- Done: the specification and interface, the reference model, the full RTL
  at READ_WINDOW 3, the testbench with its mutants and coverage, constraints for
  func, shift and capture, and the flow through placement with scan chains,
  the floorplan and scan check, equivalence of the placed netlist, and the
  early sign-off in every mode and corner.
- Routed: clock trees, routing, fill and GDS, and two full sign-off runs
  (route01, route02), both SIGNOFF FAIL. The misses stand in signoff/pending
  with their figures: the test_modes run on the final netlist, one reset
  crossing, IR drop on VSS, two port buffers, the bond inputs' late budget,
  shift and capture crossings, and the unrecorded figures.
- Open: closing those misses, the scan shift and reset simulations on the
  routed netlist (they run on the placed one), RTL freeze and the hand-off
  views.
- Known gaps: the fill-tag wrap after 65,535 rows is not reached by the bench;
  the row-1535 keys are tested against lower rows that share their low bits, not
  on row 1535 itself; setup is judged in the functional mode only during
  placement.

## Test command

    make ci

It runs `signoff run signoff/readout_slice.toml --only lock,design,bench,mutants`,
the controller simulation, the flow through placement with its floorplan and scan
check and the equivalence of the placed netlist with the RTL, the scan shift and
reset simulations on the placed netlist, and `signoff run --early` on the placed
layout. `.ci/run` calls it. `make signoff` rebuilds to GDS from a clean build
and runs the whole sign-off with the project's own checks; it runs outside CI.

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
