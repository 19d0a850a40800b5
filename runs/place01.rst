place01: first placement of the full design
============================================

Commit 90e3b29 (flow) on the RTL of 9bf07db, READ_WINDOW = 2, constraints of
the functional mode. Synthesis, floorplan and placement through ``make
place``, 8 threads. Ideal clocks, SS corner, 5% derates, 10% on the macros.

Figures
-------

================================ ================
figure                           value
================================ ================
cells after synthesis            29,286
flops after synthesis            7,854
cells after placement            32,959
scan flops                       7,772
SLVT share of cells              5.7%
core                             311.8 × 207.6 µm
utilization, start / placed      53.1% / 54.7%
setup WNS / TNS, clk_pix         −2.1 ps / −4.1 ps (3 endpoints)
clk_bond, pclk, bounded paths    met
global-route estimate            78 overflows, 75 on M6; quad A channel 98%
run time                         synthesis 8 s, floorplan 18 s, placement 40 s
================================ ================

Worst path
----------

All three failing endpoints start at ``u_transpose_correct.pick_slot``, the
flop that selects the window slot being sent. It drives about 370 endpoints
within 60 ps of failing, through two rebuffer stages and a tag compare::

  u_transpose_correct.pick_slot/QN (SDFHx4_ASAP7_75t_SL)      44.0    44.0
  rebuffer7183/Y (BUFx6f_ASAP7_75t_SL), fanout 39             35.4   103.4
  _35449_/Y (OAI22x1_ASAP7_75t_SL)                            86.8   190.2
  ...
  u_transpose_correct.picked_partner[45]/D                           874.3
  slack                                                               −2.1

Diagnosis and next step
-----------------------

The select is one flop for all 16 lanes and both quads. Copies of the select
per quad (or per lane group) cut the fanout, and the tag compare should leave
the pick path.

Floorplan
---------

The cells came to 4,314 µm² after synthesis rather than the 8,000 µm² of the
plan, so the core at 53% is 312 × 208 µm rather than 330 × 220 µm. In 208 µm
the tables (166.6 µm) and the FIFO row (28 µm) still fit one above the other
in the west band: the tables stand on the south edge, the FIFO row on the north
edge. The quad channels keep their 40 µm and the macros their orientations.
