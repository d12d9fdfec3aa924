R40: the 1.1 RTL laid out from synthesis, and router markers at a queue macro
=============================================================================

Release 1.1's three mends were folded into ``rtl/`` and ``tb/`` in
``266d309``, so that the block can be laid out again from its RTL. R40 ran
the layout scripts of release 1.0, unchanged, on that RTL (``make
build/layout/final.gds TOOL_THREADS=8`` in the development build, empty at
the start): synthesis, floorplan, placement, clock trees, global and
detailed routing, the ECO stage and fill.

The detailed route ended with 127 markers, every one of them on M4 or M5
within 0.1 um of the west pin edge of the CXL.io queue macro
(``u_hdr_queues.u_io_ram.u_macro``, x = 272.05 um):

.. code-block:: text

   Violations left: 59 Metal Spacing on M4, 39 Lef58SpacingEndOfLine on M4,
   19 Short on M4, 5 Lef58EolKeepOut on M4, 2 Lef58EolKeepOut on M5, ...
   14 at ( 272.10 78.01 ) - ( 272.15 78.83 ): pins or wires hemmed in by
   obstructions or supply wires

The ECO stage routes the marked nets again before it extracts. Here it
left 415 markers, and extraction refused the layout (79 opens or shorts).

Cause
-----

The macro has a 24 nm pin on every M4 track of its west edge, and its own
M4 supply rails start 24 nm inside that edge, level with some of the pins.
The router reached such pins from M5 wires that run down over the macro's
edge, with a via on the pin. The via's M4 enclosure reaches past the pin
to within 1 nm of the rail (net ``_015561_``, pin ``rdata_out[24]``: an M4
patch from x = 272.087 to 272.136 um against the rail at 272.100 um). Reached
along M4 from outside, the same pins route clean, as they did in 1.0.

Three trials on a copy of the routed database, before the cause was found,
made it worse: moving the cells out of the 7 um strip in front of the pins
and routing 1,121 nets again (405 markers), the router's own marker repair
(127, unchanged), and the 206 pin nets routed again first (260).

Fix
---

A stage between the detailed route and the ECO stage,
``closure/route_markers.tcl`` (now part of ``closure/route_fixes.tcl``), puts an M5 routing obstruction over the pin
edge of each macro with markers there (0.06 um outside to 0.2 um inside)
and routes that macro's pin nets again. Without markers at a pin edge it
changes nothing. The layout scripts of 1.0 stay as they are, so the stage
rewrites the routed database under its own name, which the ECO stage
opens, and keeps the router's result as ``route_detailed.odb``.

=====================  ===================  ===================
                       without the stage    with the stage
=====================  ===================  ===================
markers after route    127                  127
markers after stage    -                    0 (206 nets)
markers after ECO      415                  0
extraction             refused              done
setup, slow func       -                    +88.2 ps (ECO)
hold, worst            -                    +11.2 ps (fast shift)
cells, final           -                    88,351 (SLVT 3.1%)
=====================  ===================  ===================

Timing is the ECO stage's own, on its extracted parasitics. The other
stages were not changed. A sign-off of this layout was started, and stopped
when the mended RTL was merged under it; the checks that had passed by then
(placement, structure, design, grid, LVS, rtl) are not counted.
