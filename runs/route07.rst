route07: release 1.0
====================

``make signoff`` on a clean clone of commit 2f60499, 8 threads, with an empty
build folder, in a folder whose neighbour holds the specification's locked
limits, so that the lock check compared them. ``signoff run
signoff/readout_slice.toml --release`` followed on the same build. The flow,
the sign-off command and the project's own checks took 25.1 minutes, and the
release run 18.9 minutes more. The commit differs from route06's in
the abstract, which now allows either flip for the mirrored second slice
(``SYMMETRY X Y``), and in the run name in the committed views' headers.

``make signoff``, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      15 of 15 items passed, 12 s
  PASS  slack        63 of 63 items passed, 365 s
  PASS  gatesim      22 of 22 items passed, 797 s
  PASS  drc          3 of 3 items passed, 1100 s
  PASS  clocks       33 of 33 items passed, 1120 s
  PASS  faults       3 of 3 items passed, 30 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice: 31 passed; not applicable: frozen, antenna, levels

signoff/pending was empty, and every one of the project's own checks passed:
the clock report and its self-test, SLVT and utilization and their self-test,
the floorplan and scan check, the path report, the controller simulation in
its eight cases with all seven broken controllers caught, the scan shift
simulation through all 16 chains and the four-state reset simulation on the
routed netlist, the views and the picture. The record check compared the run
with route05's figures, which it equals to the last digit.

``signoff run signoff/readout_slice.toml --release -j 8 --out
build/signoff/release`` on the same build, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      15 of 15 items passed, 22 s
  PASS  coverage     4 of 4 items passed, 442 s
  PASS  mutants      2 of 2 items passed, 1093 s
  PASS  faults       3 of 3 items passed, 28 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice: 31 passed; not applicable: frozen, antenna, levels

The report marks it as a release, with no check left out and nothing open. At
a release coverage counts the main bench alone: lines 771 of 771, branches 334
of 335, without the fill-tag wrap (``rtl/frame_banks.sv`` line 190), which the
extra bench of the banks reaches.

Reproduction
------------

The routed layout is route05's and route06's: the netlist, the parasitics and
the DEF have the same SHA-256. A second clean build of commit 2f60499 at the
same 8 threads (``make final`` and ``make views`` in another clone) reproduced
the netlist, the parasitics and every committed view byte for byte. Its GDS
differs, and only in the creation and modification dates that the GDS writer
stamps into the library header and each of the 231 cell headers. With those
232 date fields set to zero, the GDS files of route05, route06, route07 and
the second builds have one SHA-256
(712ece4a70a3118269afd73036638051c2ff39e3dfbbcb9bca6f87e3e9621575).

===================== ==================================================================
file                  SHA-256 of route07 (build/views/SHA256SUMS)
===================== ==================================================================
readout_slice.gds     8894a3f5948b85fd596998239b5111da39f5f4acc380eccde82eb1f4a81cca36
readout_slice.v       475c4f810d613ac94bc3b905e3100e88d1525a30b11ac7065272b2ad363b9719
readout_slice.spef    b705b8024675329d9b0a892999a7018044e833084cf56e693df47b17add37be2
===================== ==================================================================

Figures
-------

Every figure of the run equals route05's (run record route05): setup +62.0 ps
at SS, hold +31.7 ps at SS and +5.4 ps at FF, DRC 0, IR drop 2.93% on VDD and
2.78% on VSS, 98.4 mW, 39,758 placed cells, die 67,963 µm². The worst paths by
class and the clock report are route05's to the digit.

Not checked in this run: sign-off's DRC deck ran on 141 of the die's 704
windows, and 51,996 markers in 15 rules that stock blocks break too were not
judged. Two compare points of sign-off's RTL check rest on random cycles; the
project's equivalence check proves them. Macro paths, power and IR drop rest on
the kit's typical-only SRAM views and are estimates. No run placed the block
mirrored or timed it inside a top.
