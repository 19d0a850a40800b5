lp07: release 1.3's test modes by case analysis, layout and sign-off
====================================================================

Runs lp04 to lp06 left two items of sign-off's constrained check open, in
shift and capture: ``test_se`` into the 26 RTL gates' test enables, a scan_clk
to clk_pix and clk_bond path without a bound. The exclusive clock groups of
scan_clk with the fast clocks in both test modes removed the 7,823.5 ps bound
on it. The groups were the constraints' choice. In each test mode one gate of
each clock controller is closed for the whole mode (the fast gate in shift,
the scan gate in capture), so release 1.3's constraints now hold that gate's
output low at the controller's join by case analysis, drop the groups, and
bound every crossing that then appears from the interface's test protocol
(specification, Release 1.3, Test modes). The bond and raster ports are
referred to scan_clk in shift. The commits are f769391 (constraints), 90a3311
and ce5107c (clock report, view check and path classes), c0c3c76 (hold pass
buffers) and 4f68715 (netlist controller simulation).

Constraints first
-----------------

The early sign-off ran on the placed layout of run lp05, before any layout
with the new constraints. That layout's synthesis and placement are byte for
byte those of this run's, since the constraints do not enter either::

  signoff run signoff/readout_slice_lp.toml --early .../lp/flow/place/readout_slice.def -j 8
  PASS  exceptions   3 of 3 items passed, 138 s
  PASS  constrained  26 of 26 items passed, 139 s
  PASS  sdc          32 of 32 items passed, 139 s
  figures: timed_endpoints=79121 exceptions=50 excepted_endpoints=21007
  SIGNOFF PARTIAL readout_slice_lp (not signed off): 5 passed

It also noted that nothing failed under the four constrained rows of
signoff/pending any more, so they were removed.

``make GRADE=lp clock-pairs`` counts, in each mode, the endpoints timed
between each launch and capture clock on the placed layout that repair starts
from, split into those under a ``set_max_delay`` and those under the clock
relation alone. The same script read the old constraints on the same layout.
No pair of two different clocks has an endpoint under the clock relation
alone, before or after; before, the groups hid the crossings from the timer.

========= =================== ======================== ========================
mode      launch to capture   before: setup, bounded   after: setup, bounded
========= =================== ======================== ========================
shift     clk_pix, clk_pix    18,855, 1                8, 1
shift     clk_bond, clk_bond  1,295, 1                 8, 1
shift     clk_bond, clk_pix   7, 7                     none
shift     clk_pix, clk_bond   7, 7                     none
shift     scan_clk, scan_clk  28,927, 0                29,334, 0
capture   clk_pix, clk_pix    18,855, 1                18,855, 1
capture   clk_bond, clk_bond  1,295, 1                 1,295, 1
capture   clk_bond, clk_pix   7, 7                     7, 7
capture   clk_pix, clk_bond   7, 7                     7, 7
capture   scan_clk, scan_clk  28,927, 8,924            321, 85
capture   scan_clk, clk_pix   none                     8,392, 8,392
capture   scan_clk, clk_bond  none                     504, 504
capture   clk_pix, scan_clk   none                     57, 57
capture   clk_bond, scan_clk  none                     1, 1
========= =================== ======================== ========================

In shift the fast clocks now reach only the controllers' own flops, and
scan_clk every domain. In capture scan_clk reaches only the pclk domain and
the controllers' scan gate enable flops, and the fast domains' SE pins, chain
ends and register crossing are bounded crossings. Over all endpoints, every
one timed for setup before is timed after, in all three modes (func 20,399,
shift and capture 29,361 each), and func's hold endpoints are unchanged. In
capture 8,879 endpoints lose their hold check, all crossings whose hold was
only checked against scan_clk under the old groups, a clock that does not
reach them in capture: 8,839 SE pins, the 15 fast chains' heads and 25
synchronizer first stages. All keep a hold check in shift or in func.

Layout
------

``make GRADE=lp final`` on commit f769391's constraints with the patch comment
of row F4, in the working build: 3 minutes 13 seconds. Synthesis and
placement gave the same netlist and DEF as run lp05 (``cmp``), so the layout
was made again from placement on, and global routing ended with no
overflow::

  [INFO FLW-0981] clk_pix after the trim: 8345 flops at 305.9 to 330.5 ps, 14 macros at 287.7 to 297.3 ps.
  [INFO FLW-0983] Hold before the pass: 5.1 ps over every mode and corner.
  [INFO FLW-0985] Hold pass: 1591 buffers, 3165 nets routed again.

The clock tree stage's hold repair inserted 3,770 buffers against 2,449 in
run lp05. The new hold check of the bond inputs in shift takes most of them:
the buffers on the 211 bond inputs rose from 1,034 to 2,435, and on the APB
inputs from 51 to 147. In shift a bond input's minimum delay of 100 ps counts
from the scan_clk edge at the port, and scan_clk reaches the bond receiver's
flops at about 260 ps at SS, against clk_bond's 155 ps. In capture the APB
ports' mean arrival is now that of the pclk domain alone (about 158 ps, from
291.5 ps over every domain), since scan_clk reaches no other register there.

Sign-off
--------

``signoff run signoff/readout_slice_lp.toml -j 8 --out build/signoff/lp07``,
40 minutes 28 seconds, in part::

  PASS  slack        63 of 63 items passed, 332 s
  PASS  constrained  26 of 26 items passed, 738 s
        note: timed by set_max_delay alone, with no port budget: rst_apb_n, rst_bond_n, rst_pix_n, test_occ_bond, test_occ_pix
  PASS  clocks       27 of 27 items passed, 738 s
  PASS  sdc          32 of 32 items passed, 739 s
  PASS  gatesim      24 of 24 items passed, 2395 s
  FAIL  record       14 of 17 items passed, 0 s
        fail cell_area_um2: 6694.6, recorded as 6502.6 (within 130)
        fail excepted_endpoints: 21007, recorded as 71250 (within 0.02)
        fail exceptions: 50, recorded as 39 (within 0.02)
  SIGNOFF FAIL readout_slice_lp (not signed off): 31 passed; failed: record; not applicable: antenna, levels

Every other check passed, the committed views/1.3 included (written from this
layout before the run). The record rows were lp05's, so the record check
failed on the three figures that the change moves; run lp08 writes them anew.

========================================== ================ ================
figure                                     lp04 (groups)    lp07 (cases)
========================================== ================ ================
setup, SS, every mode                      +76.6 ps         +68.1 ps
hold, FF                                   +12.9 ps         +12.7 ps
power, sign-off (goal at most 78.7 mW)     58.77 mW         59.00 mW
cells' dynamic power (limit 18.04 mW)      12.42 mW         12.65 mW
IR drop                                    2.08%            2.08%
clk_pix flops, macros (func and capture)   305.9 to 330.8,  305.9 to 330.4,
                                           287.3 to 297.2   287.4 to 297.0
clock slew, worst                          39.2 ps          40.3 ps
cells placed                               44,045           46,229
cell area                                  6,502.6 µm²      6,694.6 µm²
wire length                                510,023 µm       515,297 µm
========================================== ================ ================

``make GRADE=lp power-parts POWER_RUN=build/signoff/lp07`` split the 59.00 mW
into macros 46.31 (their leakage 1.81 in it), clock network 3.37, flops 5.64,
logic 3.64 and cells' leakage 0.04 mW. The logic takes 0.24 mW more than in
lp04. The 1,401 buffers added on the bond inputs, whose nets toggle with the
bond bus, are the largest change in it, but the split does not count them
apart.

Path classes
------------

``make GRADE=lp path-classes`` on the flow's parasitics, the classes that the
change touches (setup at SS, hold at FF):

=========================================== ============ ============ =========
class                                       mode         setup        hold
=========================================== ============ ============ =========
scan enable pins (8,898)                    capture      +2,659.7     +271.4 (85
                                                                      pclk pins)
clock gate test enables (26)                capture      +2,502.5     cut
clock gate test enables (26)                shift        +4,599.8     +38.5
scan in (16)                                capture      +5,113.3     +70.2 (pclk
                                                                      chain)
bond inputs (211)                           shift        +8,504.5     +46.9
raster_ready, raster outputs                shift        +8,854.0,    +26.2,
                                                         +8,972.4     +46.4
register crossing, request into clk_pix     capture      +347.3       cut
request fields, status, response fields     capture      +1,233.4,    cut
                                                         +9,723.8,
                                                         +15,759.5
clock gate enables (26)                     every mode   +181.7       +96.7
=========================================== ============ ============ =========

Every gate test enable is within the 7,823.5 ps bound in capture (26 of 26).
The self-test, which drops the gates' bound from a copy of the capture
constraints, now fails on the test enables timed at the edge relation of
scan_clk and clk_pix (slack about −4,400 ps), since no group covers them.

Held values
-----------

``make GRADE=lp controller-netlist-sim`` on the routed netlist of run lp05,
two new cases (run lp08 runs them on its own rebuild of this layout)::

  scan_gate_low ... PASS (u_clock_controller_pix 12 capture patterns, 0 failing, pin B low from
    3.044 ns or more before the first capture pulse to 10.611 ns or more after the last in the 9
    with fast capture pulses; u_clock_controller_bond 12 capture patterns, 0 failing, ...)
  fast_gate_low ... PASS (u_clock_controller_pix 93 shift cycles in 12 patterns, 0 failing;
    u_clock_controller_bond 93 shift cycles in 12 patterns, 0 failing)

Its self-test fails each of four copies with one controller gate's enable tied
high on its own case. Releases 1.0, 1.1 and 1.2 pass both cases too.

Hold pass
---------

``make GRADE=lp hold-buffers POWER_RUN=build/signoff/lp07`` lists the
pass's buffers by endpoint group, with each group's hold slack at FF before
and after the pass (the state before the pass is rebuilt from the global
route database with the trim's 37 cell swaps and parasitics, and matches the
log's 1,591 buffers and 5.1 ps):

========================================= ======= ======= ====== ========== =====
group                                     buffers µm²     µW     before,    under
                                                                 after (ps) 10 ps
========================================= ======= ======= ====== ========== =====
scan hops into SI, u_transpose_correct    1,280   74.65   8.3    11.3, 24.4 0
macro inputs, fakeram7_2048x39            87      5.07    0.1    5.1, 30.0  30
macro inputs, fakeregfile_64x64           62      3.62    8.9    15.9, 36.5 0
macro inputs, fakeram7_256x256            48      2.80    10.9   6.9, 28.3  5
scan hops into SI, other units            84      4.88    1.9    10.1, 23.8 0
bond inputs, synchronizers, ports, other  30      1.78    0.7    8.4, 27.4  1
all                                       1,591   92.8    30.8              36
========================================= ======= ======= ====== ========== =====

Only 36 endpoints were under the pass's 10 ps margin. They are table and
bank data inputs that the trim slows with their branch toward the flops'
mean less 25 ps. The macros already sit at 287 to 297 ps against the
window's floor of 280 ps, so the tree cannot lead them further. The other
1,555 buffers pad endpoints that met the margin already, mostly scan hops
between flops of one clk_pix branch with 0 to 4 ps of real skew, where the
5% derate on the unshared clock path takes the rest. No clock relation of the
gated branches makes them, so nothing was changed in the tree. The
1,200 MHz grade's pass shows the same pattern (358 buffers, 4 endpoints
under the margin). Each buffer is ``HB1xp67_ASAP7_75t_R``, a cell that the
platform's don't-use list names; the hold pass does not apply that list.

Not run here
------------

``make signoff`` and the release run are run lp08. The layout picture of this
layout is ``runs/lp07.png``.
