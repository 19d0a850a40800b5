lp05: make signoff with release 1.3, releases 1.0 to 1.2 rebuilt
=================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 5956d8e, 8
threads, with an empty build folder, in a folder whose neighbour holds the
specification's locked limits. The one run rebuilt release 1.0, made the ECO
of release 1.1, built the 1,200 MHz grade and then release 1.3 from
synthesis to GDS, and signed off each with the project's own checks. It took
2 hours 13 minutes, with CI runs of other commits beside it for part of the
time.

``make signoff``, as printed::

  SIGNOFF PASS readout_slice: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS readout_slice_eco: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS readout_slice_1200: 31 passed; not applicable: antenna, levels, record
  SIGNOFF FAIL readout_slice_lp (not signed off): 29 passed; failed: faults; open: constrained; not applicable: antenna, levels, record
  release 1.3 check-floorplan failed

Releases 1.0, 1.1 and 1.2 rebuilt byte for byte: their netlists and
parasitics have route07's (475c4f81… and b705b802…), eco04's (36cfc12f… and
e377b9b9…) and grade04's (5762bef4… and 69d9de7c…) SHA-256, every one of
their own checks passed, and their record rows did not change. Release 1.3's
netlist and parasitics equal those of the working tree's build of lp04
(557dca5a… and 33690600…).

Release 1.3, in part::

  PASS  rebuilt      15 of 15 items passed, 10 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  frozen       4 of 4 items passed, 110 s
  PASS  crossings    13 of 13 items passed, 196 s
  PASS  slack        63 of 63 items passed, 322 s
  PASS  bench        18 of 18 items passed, 441 s
  PASS  power        6 of 6 items passed, 763 s
  PASS  clocks       33 of 33 items passed, 1018 s
  OPEN  constrained  24 of 26 items passed, 1020 s
  PASS  ir           2 of 2 items passed, 1136 s
  PASS  drc          3 of 3 items passed, 1464 s
  PASS  mutants      2 of 2 items passed, 1656 s
  PASS  gatesim      24 of 24 items passed, 2425 s
  PASS  goals        5 of 5 items passed, 0 s
  ERROR faults       4 of 5 items passed, 22 s
        error gate_test_enable_low: the command fails without the fault: make[1]:
          *** No rule to make target 'build/lp/gate_se_low.v', needed by 'scan-shift-sim'.
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=6502.6 wire_length_um=5.1002e+05 power_mw=58.768
    period_ns=0.94118 setup_slack_ns=0.076576 hold_slack_ns=0.012914 ...

What failed and what was changed:

* The fault ``gate_test_enable_low`` wrote its broken netlist to a new file,
  and sign-off runs the fault's command once without the fault, where that
  file does not exist. The fault now writes the broken netlist over the
  routed one in sign-off's copy, and the command runs the shift simulation
  on the routed netlist's own path.
* The floorplan and scan check traced each scan flop's clock to the
  controllers' joins and failed on the 4,917 flops behind the RTL's register
  gates (``FAIL: 4912 more of the kind 'clock_source'`` after five printed).
  With CLOCK_GATES it now takes a gated flop's root from its gate's own clock.
  Run again on this build: ``Floorplan check: all targets met``, and its
  self-test still fails on a flop moved to the free-running branch.
* The constrained items are the two tool rows of signoff/pending (run lp04).

Every other check of the project passed on release 1.3's layout: the clock
report and its self-test, the SLVT and utilization check (44,045 cells, 2.2%
SLVT, 55.6% routed utilization) and its self-test, the path classes with the
gate test enable bound (26 of 26 in both test modes) and their self-test, the
controller simulation, the netlist controller simulation and its self-test,
the scan shift of all 16 chains with every gate's functional enable held at
0, the reset simulation from an unknown state, the picture, the strap check
(every M8 and M9 strap matched) and its self-test, the register gate
checkers (``REGISTER GATES PASS``), the power split (``PASS: cells' dynamic
power 12.419 mW is within 18.040 mW``) and the equivalence of the routed
netlist with the patched RTL (EQUIVALENT).

The gate-level runs passed with the doubled time-out, corrected_count
included. runs/signoff.csv took release 1.3's 15 rows from this run.
