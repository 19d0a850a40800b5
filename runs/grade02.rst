grade02: grid trials and the hold pass
======================================

Each grid trial rebuilt the grade's first layout with one change of
``pdn.tcl`` (``make GRADE=1200 GRADE_BUILD=... PDN_TCL=...``, at two or three
threads, with the release's clock trim as the route hook), and was judged by
``signoff run signoff/readout_slice_1200.toml --only power,ir -D final=...``.
Power in the workload was 109.7 to 110.3 mW in every trial.

======= ============================================== ======== ========
trial   change from release 1.0's grid                 VDD      VSS
======= ============================================== ======== ========
base    none                                           3.20%    3.03%
a       M8 straps at 5 µm pitch (spacing 0.9 µm)       5.41%    1.87%
b       as a, and M5 straps at 2.7 µm pitch            3.42%    1.23%
c       as a, and M5 0.216 µm and M6 0.576 µm wide     3.37%    1.35%
d       M8 and M9 straps 2.0 µm wide, same centers     2.83%    2.67%
f       M5 straps at 2.7 µm pitch                      2.18%    2.14%
e       d and f together                               1.81%    1.79%
g       M5 and M6 straps at 2.7 µm pitch               15.2%    14.4%
======= ============================================== ======== ========

Every worst point lies at a FIFO macro, but for g's VSS at a macro clock
buffer beside the FIFO row. A 3.2 µm strap on M8 or M9 is refused by the grid
generator (2.0 µm at most), and a 0.24 µm M5 strap is off the layer's width
grid, so c used 0.216 µm.

The denser M8 mesh doubled the M5 to M8 and M8 to M9 stacks (1,298 against
649 on VDD) and still raised the drop on VDD while it lowered it on VSS. We did
not find the cause. Trial g broke the grid's feed; its cause was not looked
for either. Both are left out of the grade.

Trial e is the grade's grid (84626d9): 1.81% and 1.79%, under the block's
2.5% share, and it routed with no violation. Its flow slack moved by no more
than the noise of a new placement (clk_pix register to register +59.3 ps,
macro inputs +135.2 ps setup).

Hold pass
---------

The route stage of the grade now runs, after the clock trim, a clock report
that must meet the window, a hold pass with every cell and clock net held, and
the routes of its buffers. On the first layout's grid (release 1.0's)::

  [INFO FLW-0981] clk_pix after the trim: 8345 flops at 309.5 to 332.2 ps, 14 macros at 289.9 to 296.7 ps.
  [INFO FLW-0983] Hold before the pass: 6.4 ps over every mode and corner.
  [INFO FLW-0985] Hold pass: 363 buffers, 722 nets routed again.

The first try stopped because repair resized a port buffer (``The hold pass
resized input567``), which the stage forbids. Every cell is now held, so the
pass only adds buffers. Worst hold at FF on the flow's parasitics went from
+6.4 to +12.5 ps (clk_pix register to register), the macro inputs from +6.4
to +16.0 ps, with setup unchanged within 0.3 ps.

Not checked here: anything beyond power and IR for the trials, and sign-off
for the hold pass, which run grade03 covers on the grade's grid.
