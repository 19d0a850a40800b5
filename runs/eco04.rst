eco04: release 1.1, with release 1.0 rebuilt (route08)
======================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 1efe945, 8
threads, with an empty build folder, in a folder whose neighbour holds the
specification's locked limits, so that the lock check of both configurations
compared them. The one run rebuilt release 1.0 to GDS and signed it off
(route08), then made the ECO on that routed database and signed it off
(eco04). It took 51 minutes in all. ``signoff run
signoff/readout_slice_eco.toml --release`` followed on the same build.

``make signoff``, as printed for release 1.0::

  SIGNOFF PASS readout_slice: 30 passed; not applicable: frozen, antenna, levels, record

and for the ECO, in part::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        63 of 63 items passed
  PASS  clocks       33 of 33 items passed
  PASS  gatesim      24 of 24 items passed, 1132 s
  PASS  drc          3 of 3 items passed, 1308 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       3 of 3 items passed, 23 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS readout_slice_eco: 31 passed; not applicable: antenna, levels, record

Both record checks wrote their figures, as ``--record`` asks: release 1.0's
rows equal route07's to the last digit, and the ECO's rows are new. Every one
of the project's own checks passed on both layouts: on release 1.0 the clock
report and its self-test, the SLVT check and its self-test, the floorplan and
scan check and its new self-test, the path classes, the controller
simulation, the netlist controller simulation and its self-test, the scan
shift and reset simulations and the picture. On the ECO the clock report, the
SLVT check, the floorplan and scan check, the path classes, the picture, the
netlist controller simulation with the 74 new flops listed, the scan shift and
reset simulations, and the equivalence of the ECO's netlist with the patched
RTL (EQUIVALENT, the certificate replayed by the checker).

``signoff run signoff/readout_slice_eco.toml --release -j 8 --out
build/signoff/eco_release`` on the same build, after runs/signoff.csv was
renewed and committed (e959c6f), as printed::

  PASS  lock         2 of 2 items passed, 6 s
  PASS  rebuilt      15 of 15 items passed, 11 s
  PASS  mutants      2 of 2 items passed, 1465 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       3 of 3 items passed, 26 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS readout_slice_eco: 32 passed; not applicable: antenna, levels

The report marks it as a release, with no check left out and nothing open. It
took 25 minutes.

Release 1.0 rebuilt byte for byte: its netlist and parasitics have route07's
SHA-256 (475c4f81… and b705b802…).

The ECO
-------

From the stage logs::

  join: new_registers 74, cone_cells 271, term_cells 65, joined_nets 106, replaced_pins 26
  Clocked 74 flops from 14 new leaf buffers under 9 leaves' parents.
  clk_pix chains hold 593 to 594 flops.
  Before repair: setup -578.4 ps, hold 3.2 ps over every mode and corner.
  2 cells of release 1.0 that repair had shifted are back in place.
  Repair added 220 cells. After repair: setup 39.3 ps, hold 10.2 ps.

The before and after of repair are on global-route parasitics, over every
mode and corner. The ECO stages took 57 seconds.

The frozen check: 644 cells added (74 flops, 336 logic, 14 clock buffers, 220
repair buffers), none removed, resized or moved, 816 nets routed again,
against goals of 820, 0 and 976 set from the trial eco01. Ports, pins, pin
order and outline are unchanged.

Slack by mode and corner, sign-off's extraction, in ps:

======== ====== ================== ==================
mode     corner setup 1.0 → 1.1    hold 1.0 → 1.1
======== ====== ================== ==================
func     SS     +62.0 → +63.2      +31.7 → +31.6
func     TT     +197.4 → +203.6    +15.8 → +20.5
func     FF     +250.1 → +254.0    +5.4 → +5.4
shift    SS     +62.0 → +63.2      +31.7 → +31.6
shift    TT     +197.4 → +203.6    +20.8 → +20.8
shift    FF     +249.8 → +253.7    +5.4 → +5.4
capture  SS     +62.0 → +63.2      +31.7 → +31.6
capture  TT     +197.4 → +203.6    +20.8 → +20.8
capture  FF     +249.8 → +253.7    +5.4 → +5.4
======== ====== ================== ==================

Hold at FF is the same bank write-data path as in release 1.0, +5.363 ps
against +5.361 ps, so it does not end below release 1.0's.

The new flops' insertion (``make clock-report-added``, func and capture):
307.4 to 319.7 ps, mean 314.9 ps, 12.3 ps apart, inside 280 to 350 ps. All
clk_pix flops: 307.4 to 332.2 ps, mean 319.2 ps, against route07's 309.6 to
331.8 ps and 318.0 ps.

Worst paths by class that changed, on the flow's parasitics (``make
path-classes`` against ``make LAYOUT=eco path-classes``), in ps:

================================================ ================== ==================
class                                            setup 1.0 → 1.1    hold 1.0 → 1.1
================================================ ================== ==================
clk_pix register to register (16,483 → 16,631)   +40.4 → +38.8      +11.2 → +9.1
raster_ready                                     +94.7 → +102.9     +18.6 → +16.9
APB inputs, APB outputs (now apb_prdata[0])      +922.1 → +884.0    +7.3 → +11.0, +92.5 → +65.6
test-mode resets into scan_clk (rst_apb_n to     +1,228.9 → +1,178.0 cut
apb_prdata[0])
scan enable pins (8,824 → 8,898)                 +4,568.7 → +4,555.1 +134.6 → +140.5
================================================ ================== ==================

Other classes moved by less than 2 ps. The clk_pix class's worst paths are
release 1.0's median path and a window slot hold; their clock arrivals moved by
a picosecond or two where the new leaf buffers joined their parents.

Other figures: IR drop 2.93% on VDD and 2.78% on VSS, power 98.4 mW (78.3 mW
in the macros, estimates), DRC clean with 52,412 stock-rule markers not judged
(51,996 in release 1.0), clock slew at most 37.9 ps, 40,402 placed cells,
55.4% utilization.

Reproduction
------------

The working tree's own build of the same commit, at the same 8 threads, gave
the ECO's netlist, DEF and parasitics with the same SHA-256:

===================== ==================================================================
file                  SHA-256 of eco04 (build/eco/views/SHA256SUMS)
===================== ==================================================================
readout_slice.v       36cfc12f96271d4d9218c3bf9b9f62fce22e1f738402540445586407f39d7603
readout_slice.spef    e377b9b9cfc51038002fb5c1af8c4c33e397a5951a0092a06e66f0f62ab82749
readout_slice.gds     9c9fee014dd7de79dd3386cf1ac9e9a4f17c26d46d85c7f5244263ec60dd609d
===================== ==================================================================

Not checked
-----------

* The differing compare points of release 1.0's netlist against the patched
  RTL were not listed in full; the proof of the ECO's netlist shows the terms
  exact (Verification, Release 1.1 ECO).
* The GDS's dates differ between builds, as in release 1.0; its digest above is
  this build's.
* The limits of release 1.0's Known gaps stand for release 1.1 too (README).
