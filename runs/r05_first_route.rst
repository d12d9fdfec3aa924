R05: first detailed route
=========================

12 tenants, scripts of commit ``bdbc27a`` plus the SRAM clock buffers of
``e42119d``, eight threads. The whole flow from floorplan to detailed route
took about 25 minutes.

================  ========================================================
Stage             Result
================  ========================================================
place             75,858 cells, 54.0%; slow func +112.9 ps, capture
                  +112.9 ps, shift +356.3 ps
clock tree        slow func +29.5 ps; hold at least +10.0 ps at FF
global route      no overflow; slow func +61.2 ps, fast hold +6.9 ps
detailed route    9 markers left, all Metal Spacing on M4
fill              stopped: DPL-0050, no fill for the LVT implant
================  ========================================================

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_rx_fifo.g_slice\[0\].u_ram.u_macro inst:u_tx_fifo.g_slice\[0\].u_ram.u_macro
       bbox = (5.2300, 76.9600) - (13.3900, 76.9920) on Layer M4

The nine markers sat on the seam of the two FIFO macro rows, one per
column: the edge shapes of the abutted macros' fourth-metal grids are too
close. The rows now stand 0.192 um apart. Fill now lists the plain filler
of every Vt flavour, since each row segment takes the implant of its
neighbours.
