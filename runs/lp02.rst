lp02: DRC deck markers by rule, releases 1.1 and 1.2
====================================================

Before release 1.3's grid was chosen, the unjudged markers of the deck's
stock rules were counted by rule and layer for release 1.1 (52,412) and the
grade (77,060), and the growth traced to its shapes. Both layouts were built
from commit a6f663f (``make eco`` and ``make GRADE=1200 final``), and each
took sign-off's drc check alone::

  signoff run signoff/readout_slice_eco.toml --only drc -j 4 --out build/signoff/r2_eco
  signoff run signoff/readout_slice_1200.toml --only drc -j 4 --out build/signoff/r2_grade

Both passed with no violation outside the stock rules. The markers were read
from each run's ``drc/violations.txt`` and placed against the supply shapes
of the DEF, by a script of the run that is not kept.

=============== ============ ======== ======== ========= ================================================
rule            layer        1.1      1.2      growth    where
=============== ============ ======== ======== ========= ================================================
V4.M5.AUX.2     V4 under M5  15,657   30,101   +14,444   M2 to M5 stacks, one marker per V4 cut in both
V2.M3.AUX.2     V2 under M3  7,054    13,394   +6,340    M2 to M5 stacks, one marker per VIA23 in both
V5.M6.AUX.2     V5 under M6  11,256   13,893   +2,637    M5 to M6 grid vias, 3.1 and 2.9 per via
V7.M8.AUX.2     V7 under M8  2,005    3,258    +1,253    M6 to M8 stacks, six per six-cut via in both
GATE.S.1        GATE         11       55       +44       half-site fillers between two cells, 11 each
M1.S.2          M1           6,796    6,826    +30       cell rows
M4.S.3, M4.S.4  M4           50       78       +28       VIA45 pads beside signal M4 tips, same rate
other 8 rules                9,583    9,455    −128      cells and signal wiring, none grew
total                        52,412   77,060   +24,648
=============== ============ ======== ======== ========= ================================================

The four via-width rules grew by 24,674 at the grid's via arrays. Halving the
M5 pitch doubles the M2 to M5 stacks (VIA45 from 31,932 to 63,088), and the
M5 to M6 vias and M6 to M8 stacks grow with them. Each of these cuts is
narrower than the strap above it, which the rules flag once a cut, at the
same rate per via in both releases. We judge the growth to be the same stock
noise on more copies of the same shape. No spacing or enclosure rule grew at
the denser straps (M5.S.5 fell from 354 to 294), and no M8, M9 or V8 rule
has a marker in either release.

What was not checked: each run reads 141 of 704 windows, and the two sets
share 132, so the per-via rates were taken in the shared windows. Markers in
the other windows are not known. The signal wiring was not read, so a marker
with no supply shape under it counts as in the rows.

Release 1.3 keeps release 1.0's grid, so its markers should stay near
release 1.1's.
