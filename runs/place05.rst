place05: read window of 3 at placement
======================================

Commit fa4d319, READ_WINDOW = 3, functional constraints, 8 threads. Ideal
clocks, SS corner, 5% derates and 10% on the macros.

Two changes to the pick stage followed place03. The stale-word check moved
into the read cycle, so each slot keeps one stale bit per word and the pick
path holds no tag compare (place04, +5.5 ps). A later placement of the same
logic, after a clamp on slot reads described below, missed by 80.8 ps on two
paths from ``u_transpose_correct.pixel_valid``::

  pixel_valid/QN (SDFHx1_ASAP7_75t_R), 15.8 fF, slew 252 ps   178.0
  ...
  load_slew8358/Y (BUFx2_ASAP7_75t_R), fanout 5               547.4
  ...
  pick_slot[3][0]/D                                           967.2   slack −80.8

The valid flags of the pick and output stages drove the enables of about 600
data bits each. The registers of each bank column now take their enables from
copies of the flags, with assertions that the copies stay equal.

Equivalence. At READ_WINDOW = 3 a two-bit slot pointer has a fourth code that
only a start before reset can hold; the RTL read an undefined slot there, so
netlist and RTL differed from such starts and the search for a proof did not
end within 25 minutes (it proved the same RTL at READ_WINDOW = 2 in 15 s). Reads
past the last slot now take the last slot, and the proof takes 11 s.

================================ =============== ===============
figure                           place03         place05
================================ =============== ===============
cells after synthesis            34,440          33,129
cells after placement            38,893          37,059
scan flops                       9,185           8,824
SLVT share of cells              7.5%            6.1%
core                             —               314.3 × 209.2 µm
utilization, start / placed      53.1% / 54.9%   53.1% / 54.9%
setup WNS / TNS                  −93.0 ps / −5.78 ns   +40.6 ps / 0
equivalence of the placed netlist not run        proved, 11 s
================================ =============== ===============

Not run at this stage: hold, clock insertion and skew, routing, IR drop.
