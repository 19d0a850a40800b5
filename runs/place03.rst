place03: the read window at 3
=============================

The plan allows a read window of 2 or 3 groups and asks for the value that
brings the block nearest its planned 50,000 cells. We placed the design of
commit cef7d41 at both values, the second in a copy with only the top's
default parameter changed.

=============== ============== ==============
figure          READ_WINDOW 2  READ_WINDOW 3
=============== ============== ==============
cells placed    32,037         38,893
scan flops      7,428          9,185
cell area       5,213 µm²      6,281 µm²
utilization     54.7%          54.9%
setup WNS       +8.2 ps        −93.0 ps
setup TNS       0              −5.78 ns
failing ends    0              135
=============== ============== ==============

Neither value comes near 50,000 cells. We take 3, the nearer, and add no logic
to reach a size. A third slot also gives the read schedule one group of slack,
where at 2 a job must start in the cycle its slot frees.

At 3 every failing path starts at ``u_transpose_correct.pick_slot[1]`` and ends
at ``picked_partner[*]``::

  pick_slot[1]/QN (SDFHx4_ASAP7_75t_SL)                  59.3
  rebuffer2274/Y (BUFx5_ASAP7_75t_SL), fanout 41       271.7
  _42398_/Y (OA332x1_ASAP7_75t_R), slot mux            438.5
  _42399_/Y (XNOR2x2_ASAP7_75t_R), tag compare         594.1
  _42409_/Y (AND5x1_ASAP7_75t_L)                       680.2
  _42437_/Y (OR5x1_ASAP7_75t_SL)                       734.5
  load_slew8525/Y (BUFx3_ASAP7_75t_R), fanout 32       895.0
  picked_partner[136]/D                                975.6   slack −93.0

The slot select fans out to every picked bit, and the stale-word tag compare
sits after the slot mux and fans out again to the masking of all codes. The
fix is in the RTL: the stale bit of each word is computed when the word is
loaded into its slot, and the select is copied per lane group.
