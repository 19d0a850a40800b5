route06: release candidate, commit 0d8e6b8
==========================================

``make signoff`` on a clean clone of commit 0d8e6b8, 8 threads, with an empty
build folder, in a folder whose neighbour holds the specification's locked
limits, so that the lock check compared them. ``signoff run
signoff/readout_slice.toml --release`` followed on the same build. The flow,
the sign-off command and the project's own checks took 24.5 minutes in all,
and the release run 18 minutes more.

``make signoff``, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      15 of 15 items passed, 11 s
  PASS  slack        63 of 63 items passed
  PASS  gatesim      22 of 22 items passed, 765 s
  PASS  drc          3 of 3 items passed, 1099 s
  PASS  clocks       33 of 33 items passed, 1113 s
  PASS  faults       3 of 3 items passed, 21 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice: 31 passed; not applicable: frozen, antenna, levels

signoff/pending was empty, and every one of the project's own checks passed,
the floorplan and scan check among them, which failed in route05 before commit
27cbf6b. The record check compared the run with route05's figures and found
them within its 2%; they are the same to the last digit.

``signoff run signoff/readout_slice.toml --release -j 8 --out
build/signoff/release`` on the same build, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      15 of 15 items passed, 9 s
  PASS  coverage     4 of 4 items passed, 643 s
  PASS  mutants      2 of 2 items passed, 1043 s
  PASS  faults       3 of 3 items passed, 26 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice: 31 passed; not applicable: frozen, antenna, levels

The report marks it as a release, with no check left out and nothing open. At
a release coverage counts the main bench alone: lines 771 of 771, branches 334
of 335, without the fill-tag wrap (``rtl/frame_banks.sv`` line 190), which the
extra bench of the banks reaches.

Reproduction
------------

The routed layout equals route05's: the netlist and the parasitics have the
same SHA-256, and so has the DEF. A second clean build of commit 0d8e6b8 at
the same 8 threads (``make final`` and ``make views`` in another clone)
reproduced the netlist and the parasitics byte for byte. Its GDS differs, and
only in the creation and modification dates that the GDS writer stamps into
the library header and each of the 231 cell headers: with those 232 date
fields set to zero, the three GDS files of route05, route06 and the second
build have one SHA-256
(712ece4a70a3118269afd73036638051c2ff39e3dfbbcb9bca6f87e3e9621575).

===================== ==================================================================
file                  SHA-256 of route06 (build/views/SHA256SUMS)
===================== ==================================================================
readout_slice.gds     1d6e167ce598f1a720666ae41941459ec35b860a4f1c2f705a49c2106a7db9c0
readout_slice.v       475c4f810d613ac94bc3b905e3100e88d1525a30b11ac7065272b2ad363b9719
readout_slice.spef    b705b8024675329d9b0a892999a7018044e833084cf56e693df47b17add37be2
===================== ==================================================================

Figures
-------

Every figure of the run equals route05's (run record route05): setup +62.0 ps
at SS, hold +31.7 ps at SS and +5.4 ps at FF, DRC 0, IR drop 2.93% on VDD and
2.78% on VSS, 98.4 mW, 39,758 placed cells, die 67,963 µm². The worst paths by
class and the clock report are route05's to the digit.

After this run the abstract was found to lack a SYMMETRY statement, without
which a placer that reads it strictly forbids the mirrored second slice.
Commit 2f60499 adds ``SYMMETRY X Y`` and renames the views' run, so release 1.0
is run route07 on that commit.

Not checked in this run: sign-off's DRC deck ran on 141 of the die's 704
windows, and 51,996 markers in 15 rules that stock blocks break too were not
judged. Two compare points of sign-off's RTL check rest on random cycles.
Macro paths, power and IR drop rest on the kit's typical-only SRAM views and
are estimates.
