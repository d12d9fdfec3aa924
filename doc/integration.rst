Integration notes
=================

BAYBERRY-BWP is delivered as one hardened block, ``bayberry_bwp``, 314.82 by
106.11 um, with signals on M1 to M7 and its supplies on M8 and M9. This note
lists what the chip needs to place, power, clock and time it. Ports and
registers are in the interface description (BAYBERRY-BWP interface), and
the sizes behind the floorplan in the specification (BAYBERRY-BWP
specification, Floorplan).

Views
-----

``make handoff`` writes the views of the routed block to ``build/handoff``:

==========================  ==================================================
File                        Contents
==========================  ==================================================
``bayberry_bwp.gds``        the layout with the kit's cells merged in; the
                            SRAM macros are black boxes, as the kit gives them
``bayberry_bwp.lef``        abstract: outline, pins, obstructions on every
                            layer that the block uses
``bayberry_bwp.v``          routed netlist, scan chains and buffers included
``bayberry_bwp.spef``       parasitics of the routed wires, one set for every
                            corner, as sign-off extracts them
``bayberry_bwp_SS.lib``     timing model of the functional mode, slow corner
``bayberry_bwp_FF.lib``     timing model of the functional mode, fast corner
``bayberry_bwp_MODE.sdc``   the block's constraints in each mode
==========================  ==================================================

Each timing model is written in a session with its corner alone, from the
constraints without the input driving cell, so that the chip's own drivers
are not counted twice. The models leave out path exceptions with
``-through`` or ``-to``; the block's exceptions are crossings and
asynchronous inputs (see the constraints), which the chip must bound in the
same way at its level. Shift and capture are timed flat at the chip with
the netlist and SPEF.

Placement and pins
------------------

Link pins lie on the west half of the south edge and fabric pins on the east
half, in the order of ``flow/pins_link.tcl`` and ``flow/pins_fabric.tcl``.
The register port, the scan pins and ``rst_cfg_n`` are on the north edge.
``core_clk`` and ``link_clk`` enter on the south edge beside their OCCs.
Every switching port has a buffer inside the block, and its port register
lies in the strip along the south edge, so the chip's wires to the link and
the fabric stay short.

Power
-----

VDD and VSS are the M8 and M9 straps (1.6 um every 21.6 um). The chip's grid
must reach them on M9 at least every 21.6 um across the whole block. The
block's own static drop, with every M9 strap as a supply, was 2.14% on VDD
and 2.12% on VSS at 101 mW in sign-off run R11, against 3% per rail. A chip
grid adds its own drop on top, so the chip's share of the 3% is what is
left.

Clocks and test
---------------

The block expects ``core_clk`` at 1.111 ns, ``link_clk`` at 1.0 ns,
``cfg_clk`` at 5.0 ns and ``scan_clk`` at 10.0 ns, unrelated to each other.
Insertion delay inside the block, OCC included, is at most 350 ps from each
fast clock pin (BAYBERRY-BWP specification, Clock trees); the figures of the
routed block are in the README's table. The port budgets count from the
mean clock arrival of the block's registers, so a chip that balances its
trees to that arrival keeps the budgets.

``scan_mode``, ``scan_en`` and the scan clock follow the test protocol of
the specification (Clocks and test). There are 48 chains of at most 400
flops, each inside one clock domain, from ``scan_in[N]`` to
``scan_out[N]``; ``scan_out`` is held low while ``scan_en`` is low.
