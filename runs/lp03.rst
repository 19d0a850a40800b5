lp03: release 1.3's first layout
================================

``make GRADE=lp final`` on the working tree of commit 57fb249 (the RTL patch
and the first copies of release 1.3's constraints and flow), read with the
clock report and the flow's own timing. It was judged at the clock tree and
at routing; sign-off did not run on it, and its database and reports were not
kept, so only the two findings that changed the next run are recorded here.

* The macro gates were the kit's ICGx2 cell. Driving the macro's 25 fF
  clock pin, the gate added about 95 ps to each macro branch, so the macro
  pins came out late against release 1.1's insertion of about 296 ps. The
  wrapper ``scan_clock_gate`` now uses ICGx8DC in SLVT (about 25 ps at SS),
  and each macro's gate is taken off the tree and hung at the end of its
  macro's own branch, whose arrival is measured at the macro pin (hooks of
  ``flow/lp``).
* The clk_pix controller's own flops, clocked ahead of the gated tree, came
  out at about 293 ps, 25 to 38 ps before the domain's other flops. A delay
  cell in front of them (the CONTROLLER FLOPS section of the clock hook)
  brings them into the domain's spread.

Both changes went into run lp04.
