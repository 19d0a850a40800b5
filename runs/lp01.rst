lp01: power of release 1.1 by part, the trial for release 1.3
=============================================================

Sign-off's power check alone on release 1.1's routed layout, rebuilt from
commit a6f663f (``make eco``, equal to run eco04's layout), on the locked
workload at TT::

  signoff run signoff/readout_slice_eco.toml --only power -j 4 --out build/signoff/lp01
  PASS  power        6 of 6 items passed, 386 s
  figures: power_mw=98.38

``make power-parts LAYOUT=eco POWER_RUN=build/signoff/lp01`` split the total
(the script of 4f6d01d). Sign-off's figure adds the macros' declared 31.0 mW to
what the instance table gives, and the parts add up to it exactly.

================================================ ======== ============ ==========
part                                             mW       clock pins   idle edges
================================================ ======== ============ ==========
banks, 8 copies (with 24.0 declared)             48.0     22.8         20.0
tables, 2 copies (with 3.0 declared)             9.0      5.7          5.7
FIFO slices, 4 copies (with 4.0 declared)        21.3     16.8         6.3
macros in all (leakage 1.8)                      78.3     45.4         32.0
clock network (553 buffers and inverters)        5.4
flops (8,980)                                    11.3
logic                                            3.3
cells' leakage                                   0.02
total                                            98.38
================================================ ======== ============ ==========

The enables' share of cycles in the workload, from the activity that sign-off
annotates: bank ``ce_in`` 14.2% (buffer 0) and 10.9% (buffer 1), table
``ce_in`` 0.34%, FIFO ``ren_in`` 61.0% of the clk_pix cycles and ``wen_in``
64.8% of the clk_bond cycles.

The cells' dynamic power (clock network, flops, logic) is 20.0 mW. The
project's own figure, sign-off's total less the macros' clock edges in
cycles where their enable is low, is 66.4 mW.

With ``--cells-max 16.38`` the split failed as it should
(``FAIL: cells' dynamic power 20.046 mW is above 16.380 mW``), which is its
self-test.

What it means for release 1.3: gating every macro by its own access takes
out up to 32.0 mW by the kit's views, of which the banks give 20.0 and the
tables 5.7. That alone would bring sign-off's figure to about 66 mW, under
the goal of 78.7 mW, with no register gate. The FIFO's read gate saves 4.5 mW
and its write gate 1.9 mW. The flops' 11.3 mW is the largest part that
silicon keeps. The transpose window slots (1,608 flops, loaded only on a
bank read) are the largest group with one load enable.

The first copy of the activity file was lost to a test of the split script
and the run was made again with the same result (98.38 mW).
