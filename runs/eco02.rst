eco02: first sign-off of the ECO
================================

``make eco`` and ``signoff run signoff/readout_slice_eco.toml`` on the same
build as eco01, with the new flops on release 1.0's clock leaves (at most four
to a leaf) and repair on the new cells and touched nets.

::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  parasitics   0 of 3 items passed
        fail SS: 228 of 42893 loaded nets have no or partial parasitics (unrouted or open?): _00529_, ...
  PASS  slack        63 of 63 items passed
  FAIL  clocks       30 of 33 items passed
        fail slew/func/TT: 75.214 ps (at most 60), u_crossing_fifo.read_data[195]$_DFFE_PP_/CLK; 140 of 8978 pins over
  ERROR power        the parasitics do not fit the layout (net u_pixel_registers.corrected_running\[23\]$_SDFF_PP0_ not found)
  SIGNOFF FAIL readout_slice_eco (not signed off): 26 passed; failed: power, ir, parasitics, clocks, rebuilt, record

Causes and fixes:

* The layout database keeps the brackets of flat register names escaped
  (``pixel_data\[144\]``), and the join created the new registers' names
  without the escapes. Extraction and the netlist then named the same pins
  two ways, which left 228 nets, power and IR without parasitics. The join
  now escapes them.
* The six clock leaves that took new flops went over the 60 ps slew limit at
  TT: each already drove 21 to 25 flops with no room, and the rerouted leaf
  reached the new flops far off. The new flops now get leaf buffers of their
  own under the leaves' parents.
* rebuilt and record had nothing to compare yet: views/1.1 and the ECO's rows
  of runs/signoff.csv come from a later run.

Setup was +62.8 ps and hold +3.0 ps, both on the incomplete parasitics. 687
cells were added and 896 nets rerouted, within the goals, and gatesim, DRC,
LVS, crossings, mutants and the faults passed.
