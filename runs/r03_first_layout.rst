R03: first full-size layout, 16 tenants
=======================================

The first pass of the layout scripts on the real netlist, at 16 tenants,
from the working tree between commits ``fcbc786`` and ``5b9eb61`` (not
reproducible from one commit), run through a scratch make file with four
threads. It decided the scan output constraint and the SRAM clock hook-up.

==============  ===========  ==============================================
Stage           Time         Result
==============  ===========  ==============================================
floorplan       12 s         318.7 x 106.4 um core, 52.00% after the swap
place           2 min 41 s   82,561 cells, core +214 ps, link +268 ps
clock tree      12 min       insertion 257 to 266 ps (core), 179 to 186 ps
                             (link); about 7,300 hold buffers
global route    8 min 17 s   no overflow; core +72.8 ps, link +114.7 ps
==============  ===========  ==============================================

The functional and capture modes showed -5,501 ps and -4,552 ps on the 48
``scan_out`` ports:

.. code-block:: text

   scan_out[2] (output)                 4700.00 10201.39 -5501.39 (VIOLATED)
   scan_out[43] (output)                4700.00  9227.78 -4527.78 (VIOLATED)

Each chain ended on a core or link flop, and its port is budgeted against
``scan_clk``, so the path was a crossing that no bound can meet. The stitch
now gates every chain end with ``scan_en`` (an AND cell at each port). Since
``scan_en`` is 0 in functional and capture modes, the ports are constant
there, and shift mode times them.

The SRAM clocks arrived 70 to 85 ps after the flops' (skew 103 ps core and
134 ps link against 80 ps): each macro had a buffer of its own, placed
beside the pin in a FIFO channel that has no rows, and legalization moved it
far away. See R04 and R05 for what replaced it.
