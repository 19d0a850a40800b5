Integration notes
=================

These notes are for the chip-level team that places two readout slices on the
logic die. Ports, registers and protocols are in the interface description;
this page covers what the top must provide and what it gets.

Placement and pins
------------------

The block is a hard macro of about 312 × 208 µm with its long edges north and
south. The bond bus and ``clk_bond`` enter on the north edge, in bus order, to
meet the bond-field strip. The raster bus leaves on the south edge in bus
order, toward the ISP. Clocks, resets, APB and test ports are on the west edge.
Signals use M1 to M7. The block's power grid has its top mesh on M8 and M9,
which the die's grid joins from above.

Clocks
------

* ``clk_pix`` comes from the logic die's PLL. The ISP is built to 320 ps of
  insertion, and the block's tree is balanced to 280 to 350 ps, mean near
  320 ps, to every flop and macro in func and capture. Raster port delays count
  from that mean arrival.
* ``clk_bond`` comes with the bond bus from the pixel die, which launches data on
  the clock edge at our port. The block pads its bond inputs for hold against
  the whole insertion of its own tree, so the top must not add latency to
  ``clk_bond`` ahead of the port without the same delay on the bus.
* ``pclk`` and ``scan_clk`` are 100 MHz with no insertion target.
* In test mode the top drives ``clk_bond`` from its PLL. Each fast domain has
  its own clock controller at the root of its tree, which gives the two capture
  pulses. The top supplies no at-speed pulses of its own.

Resets
------

The three reset ports are asynchronous and active low; each is synchronized
inside the block to its own domain. Each acts on its own domain only, with
the outcomes given in the interface description. In test mode the ports drive
the domain resets directly.

Test
----

Sixteen scan chains, ``test_si[k]`` to ``test_so[k]``: chains 0 to 13 in
clk_pix, 14 in clk_bond and 15 in pclk. ``test_so`` is gated by ``test_se``
inside the block, so it is low outside shift. The chains invert, because the
kit's scan flop has only an inverted output; the order and polarity of every
chain are written with the netlist (``scan_chains.tsv``). The test inputs
follow the protocol of the interface description: they change within 4 ns
after a rising edge of ``scan_clk``.

Views
-----

The hand-off views (GDS, LEF, Liberty for each corner, the netlist, SPEF and
the SDC of each mode) come from the routed layout. The flow ends at placement
so far, so only the placed netlist, its DEF and the scan chain list exist. The
SRAM macros' timing views are typical only and are derated by 10% in every
mode, so all timing that passes through them is an estimate.
