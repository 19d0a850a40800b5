eco01: trial of the join and placement
======================================

The first two steps of the ECO alone, on release 1.0's routed database as
``make final`` rebuilds it (route07's layout): the join of the new registers'
cones and the added terms, and their placement in free sites with release
1.0's cells locked. ``make eco-trial`` then wrote the placed DEF and ran the
frozen check of the ECO's configuration on it. The scripts were those
committed later in f5ba501.

From the join and the placement step's log::

  join: new_registers 74, cone_cells 271, term_cells 65, joined_nets 106, replaced_pins 26
  [INFO ECO-0010] Joined 410 cells, 74 of them registers; 26 pins of release 1.0 moved to added terms.
  [INFO ECO-0011] Placed 410 cells, at most 41.0 um from their targets.
  [INFO ECO-0013] clk_pix chains hold 593 to 594 flops.
  [INFO ECO-0015] The new cells touch 566 nets, which routing will wire again.

The frozen check on the placed DEF::

  PASS  frozen       5 of 5 items passed, 69 s
  cells_added 410, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

Rerouted nets read 0 here because the placed DEF still carries release 1.0's
wires, and new nets have none yet. The 566 nets of the new cells are the ones
that routing wires again.

Goals
-----

The ECO's configuration takes its goals from this trial. Repair after it may
add at most as many cells as the join did, each with a net of its own, and no
start cell may move:

============== ========= ===================================
figure         goal      from the trial
============== ========= ===================================
cells_added    ≤ 820     2 × 410
nets_rerouted  ≤ 976     566 + 410
cells_moved    ≤ 0       start cells are locked
============== ========= ===================================

Placement
---------

The targets average the pins that each new cell's nets join, with the count
registers anchored where the specification's floorplan puts them. Targets that
fall between the two sides of a bank macro are pushed by legalization into the
nearest free rows, up to 41 µm away: the mask of counted lanes of quad B goes to
the south band, beside the output register that it travels with. Not checked
here: timing, clocks and routes, which the next runs judge.
