route01 and route02: first routed layouts and full sign-off
===========================================================

Both runs took the placed design of commit fa4d319 through the clock tree,
global and detailed routing, fill and GDS with the hooks of the commit that
added these stages, and ran ``signoff run signoff/readout_slice.toml`` in full
(func, shift and capture at SS, TT and FF, extracted parasitics). Verdict of
both: SIGNOFF FAIL. The flow's stages then took 1 to 3 minutes each on 8
threads; the sign-off run about 35 minutes.

Figures from the sign-off reports
---------------------------------

============================== ============= =============
figure                         route01       route02
============================== ============= =============
setup slack, SS, every mode    +53.5 ps      +75.5 ps
hold slack, worst              −91.6 ps      +7.6 ps (FF)
hold slack, func FF            +9.4 ps       +7.6 ps
router violations              0             0
DRC deck markers               437           0
static IR drop, worst rail     3.50%         3.12% (VSS)
mean clock latency             310 ps        314 ps
clock slew at typical          —             31.7 ps
power, workload                98.3 mW       98.3 mW (78.3 in macros)
utilization                    55.2%         55.2%
============================== ============= =============

route01's hold misses were shift and capture paths, repaired in route02 by
timing every mode during repair. Its DRC markers came from the via stacks
between the M5 straps and the M8 mesh; the stacks now keep to six rows of
cuts.

Clock insertion, route01, from the project's own report on the routed
database with extracted parasitics (ps)::

  mode     clock     kind    sinks      min     mean      max     skew
  func     clk_pix   flops    8263    304.2    314.1    325.8     21.6
  func     clk_pix   macros     14    269.4    285.1    304.3     34.9
  func     clk_pix   all      8277    269.4    314.0    325.8     56.4
  func     clk_bond  all       530    137.4    160.3    169.8     32.3

The macro branch came 10.6 ps under the 280 ps floor in route01; the clock
trim after routing was added for that. The report for route02 was not kept.

Misses of route02 (signoff/pending)
-----------------------------------

* gatesim, final netlist, run test_modes: the run checks the raster port's
  hold rule during shift, where the stitched netlist shifts its chains.
* crossings: rst_apb_n reached the APB registers through a reset bypass that
  synthesis had merged into one OA222; the bypass is now built of kit cells.
* ir: 3.12% on VSS against 3%, at the FIFO macros on the north edge.
* electrical: test_occ_pix and test_si[15] meet logic with no port buffer.
* sdc: the bond inputs' late budget lost its reference to the mean arrival.
* constrained: shift and capture paths between the fast domains captured by
  scan_clk lose their bound under the exclusive clock groups.
* record: no row in runs/signoff.csv yet.

Not run: the scan shift and reset simulations on the routed netlist (they run
on the placed netlist in CI), and the insertion report of route02.
