route03: first sign-off from a clean build
==========================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit b541c2f, 8
threads. The flow rebuilt every stage from synthesis to GDS in 5.8 minutes
(clock tree 133 s, global route 87 s, detailed route 25 s), the sign-off
command took 34 minutes, and the project's own checks and the views took 5
more. A run of the same flow files from a working copy before that commit
gave the same figures to the picosecond.

Verdict: SIGNOFF FAIL, with 26 checks passing. The two misses were left by the
run's own commit and are closed by later ones:

* gatesim, routed netlist, run test_modes: the bench checked the raster port
  during shift, where the stitched netlist moves its chains through the
  port's flops. The run now finds the chains first and checks them instead
  (commit 2f1258e).
* record: the run wrote runs/signoff.csv, so the pending row that stood for the
  missing file had nothing left under it.

What changed since route02
--------------------------

* The late budget of the bond inputs read 0.762 ns against the mean clock
  arrival, under the locked 0.9 ns. OpenSTA keeps one reference pin for an
  input's min and max delays, and the early budget, given from the port edge,
  had taken it away. Both budgets now count from the port, and the late one
  adds the clk_bond tree's mean insertion. ``sdc`` passes 32 of 32.
* Port buffers now go on every non-buffer load of an input and ahead of an
  output's driver: ``electrical`` passes 19 of 19.
* The supply bumps were moved so that one of each rail lies over the FIFO
  macros on the north edge: VSS fell from 3.12% to 2.78%.
* The root delay of clk_pix aims 15 ps over the flop target, and the trim after
  routing takes every buffer from the port to the tree's first branch. The
  macro branch is now inside the window (287.2 ps, against 269.4 in route01).

Figures
-------

============================== ============= =============
figure                         route02       route03
============================== ============= =============
setup slack, SS, every mode    +75.5 ps      +87.4 ps
setup slack, TT and FF         —             +190.2, +240.6 ps
hold slack, SS                 —             +24.5 ps
hold slack, FF, every mode     +7.6 ps       +6.3 ps
router violations              0             0
DRC deck markers judged        0             0
static IR drop, VDD and VSS    — and 3.12%   2.94% and 2.78%
power, workload, TT            98.3 mW       98.8 mW (78.3 in macros)
placed cells                   39,321        39,987
utilization, routed            55.2%         55.4% (sign-off), 55.1% (own)
wire length                    —             501 mm, 416,565 vias
============================== ============= =============

The hold worst case at FF is a bank write-data path
(``u_frame_banks.write_word[169]`` to ``u_bank_0_0`` ``wd_in[169]``); at SS it is
a FIFO read-data bit into the walker's scan input. Setup is worst from
``raster_ready`` into the raster output register at SS, in every mode.

The own check's utilization counts standard cells without taps, fill and
decaps; sign-off's 55.4% counts taps too.

Clock insertion (``make clock-report``, routed database with extracted
parasitics, SS, ps)::

  mode     clock     kind    sinks      min     mean      max     skew
  func     clk_pix   flops    8271    306.7    315.5    329.9     23.2
  func     clk_pix   macros     14    287.2    291.2    293.3      6.1
  func     clk_pix   all      8285    287.2    315.5    329.9     42.7
  func     clk_bond  all       530    133.1    138.8    173.6     40.5
  capture  clk_pix   all      8285    287.2    315.5    329.9     42.7

Shift gives the same clk_pix and clk_bond figures. pclk (func) and scan_clk
(shift and capture) were added to the report after this run; on route03's
database scan_clk reaches the clk_pix domain at 264.9 to 302.9 ps, the clk_bond
domain at 240.3 to 280.8 ps and the pclk domain at 48.4 to 180.2 ps. No target
is set for them, and sign-off's hold check covers the shift paths.

Own checks: SLVT 1,363 of 39,987 cells (3.4%); the scan shift simulation
passed all 16 chains on the routed netlist and the reset simulation found no
unknown control output after reset.

Not checked in this run: sign-off's DRC deck ran on 141 of the die's 704
windows, and 52,996 markers in 15 rules that stock blocks break too were not
judged. Three compare points of the RTL check rest on 20,000 random cycles.
