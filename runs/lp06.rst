lp06: release 1.3's sign-off after the fixes of lp05
====================================================

On the same build as run lp05, with the clone moved to commit b0bb2cf (the
fault written over the routed netlist, the floorplan check through the
gates, release 1.3's record rows), the project's floorplan check and its
self-test and then the whole sign-off of release 1.3::

  make GRADE=lp check-floorplan check-floorplan-self-test
  signoff run signoff/readout_slice_lp.toml -j 8

The floorplan check printed ``Floorplan check: all targets met`` and its
self-test failed on the flop moved to the free-running branch, as it should.
Sign-off, in part::

  PASS  rebuilt      15 of 15 items passed
  PASS  clocks       33 of 33 items passed, 1013 s
  OPEN  constrained  24 of 26 items passed, 1014 s
  PASS  drc          3 of 3 items passed, 1541 s
  PASS  mutants      2 of 2 items passed, 1730 s
  PASS  gatesim      24 of 24 items passed, 2265 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 25 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN readout_slice_lp (not signed off): 31 passed; open: constrained; not applicable: antenna, levels

The two open items are the constrained tool rows of signoff/pending (run
lp04). Figures of the report: power 58.77 mW, setup +76.6 ps, hold +12.9 ps,
IR drop 2.08%, clock slew 39.2 ps (release 1.1: 37.9 ps), cell area
6,502.6 µm², wire length 510,023 µm, equal to lp05's. The record check
compared them with the rows that lp05 wrote.

Not run: ``signoff run --release``, which cannot pass with the tool rows
open, and a second whole ``make signoff``; the other three releases are
lp05's.
