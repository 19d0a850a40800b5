route04: SIGNOFF PASS from a clean build
========================================

``make signoff`` on a clean clone of commit 20676b8, 8 threads, with an empty
build folder. The flow rebuilt every stage from synthesis to GDS in 4.7
minutes, the sign-off command took 30.3 minutes and the project's own checks,
the views and the picture 2 more. The continuous-integration run (``make ci``,
8 threads) ran beside it on another clone of the same commit and passed.

Verdict, as printed::

  PASS  slack        63 of 63 items passed, 624 s
  PASS  gatesim      22 of 22 items passed, 1441 s
  PASS  ir           2 of 2 items passed, 1541 s
  PASS  clocks       33 of 33 items passed, 1597 s
  PASS  drc          3 of 3 items passed, 1818 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

signoff/pending was empty. The record check compared the run with
runs/signoff.csv, which route03 wrote; this run did not rewrite it.

What changed since route03
--------------------------

Only the bench, the reports and the records: the flow files are those of
route03, and every layout figure below equals route03's, as does the picture
(runs/route03.png, the same file to the byte).

* gatesim on the routed netlist, run test_modes: the bench finds the scan
  chains through the port flops and checks them during shift (commit 2f1258e).
  22 of 22 items pass.
* The slot clamp of transpose_correct is excluded from coverage with its
  reason; branches read 99.7% (route03: 99.4%).
* The clock report gives pclk and scan_clk by domain.

Figures
-------

============================== =========================================
figure                         route04
============================== =========================================
setup slack, SS, every mode    +87.4 ps
setup slack, TT and FF         +190.2 ps, +240.6 ps
hold slack, SS, TT, FF         +24.5 ps, +15.7 ps, +6.3 ps
router violations              0
DRC deck markers judged        0 (141 of 704 windows)
static IR drop, VDD and VSS    2.935% (20.5 mV) and 2.78%
power, workload, TT            98.8 mW, 78.3 mW of it in the macros
placed cells                   39,987 (33,043 from synthesis)
utilization, routed            55.4% (sign-off)
coverage                       lines 100%, branches 99.7%
mutants                        30 of 30, 20 of 20 caught
row time, latency              1,024 cycles, 21 cycles
============================== =========================================

Clock insertion (``make clock-report``, routed database with extracted
parasitics, SS, ps; func shown, shift and capture give the same clk_pix and
clk_bond figures to 0.1 ps)::

  mode     clock     kind    sinks      min     mean      max     skew
  func     clk_pix   flops    8271    306.7    315.5    329.9     23.2
  func     clk_pix   macros     14    287.2    291.2    293.3      6.1
  func     clk_pix   all      8285    287.2    315.5    329.9     42.7
  func     clk_bond  all       530    133.1    138.8    173.6     40.5
  func     pclk      all       107    143.5    144.5    145.4      1.9
  shift    scan_clk  pix      8276    264.9    293.1    302.9     38.0
  shift    scan_clk  bond      521    240.3    246.0    280.8     40.5
  shift    scan_clk  pclk      109     48.4    155.8    180.2    131.8

scan_clk has no insertion target; its pclk domain spreads over 131.8 ps, and
sign-off's hold check covers the shift paths, which pass.

Own checks, all passing: SLVT 1,363 of 39,987 cells (3.4%); utilization of
the core by standard cells without taps, fill and decaps 55.1%; the scan shift simulation through
all 16 chains and the four-state reset simulation on the routed netlist; the
controller simulation; the floorplan and scan check. Each self-test failed on
its bad input as it should (the clock report on the placed layout, the SLVT
check on an all-SLVT copy). The hand-off views were all written, the Liberty
models one corner a session (raster_valid's clock-to-output at the smallest
load: 521 ps SS, 380 ps TT, 304 ps FF).

Not checked in this run: sign-off's DRC deck ran on 141 of the die's 704
windows, and 52,996 markers in 15 rules that stock blocks break too were not
judged. Three compare points of the RTL check
(``u_defect_walker.event_parity[3:1]``) rest on 20,000 random cycles. Macro
paths, power and IR drop rest on the kit's typical-only SRAM views and are
estimates.
