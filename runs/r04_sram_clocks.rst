R04: SRAM clock pins hung on the tree without a buffer
======================================================

12 tenants, scripts of commit ``bdbc27a`` with the clock tree step changed
to join each SRAM clock pin to the net one level above the nearest flop's
leaf, without a buffer. The run was stopped after the clock tree step.

.. code-block:: text

   Clock core_clk
    554.88 source latency u_rx_fifo.g_slice[0].u_ram.u_macro/rclk ^
   -224.20 target latency u_resp.r_line[58]$_DFFE_PP_/CLK ^

The extra load and wire on a shared tree net made the macros arrive 330 ps
after the flops, and the fast corner's hold stayed at -148.8 ps after
repair. The fix that followed (commit ``e42119d``) gives each SRAM clock pin
a buffer fed two levels above the nearest flop leaf, placed in the first row
under the macro column.

=================  ==========  ==========
After clock tree   R04         R05
=================  ==========  ==========
setup, slow func   +7.2 ps     +29.5 ps
hold, fast func    -148.8 ps   +19.1 ps
core skew          345 ps      68 ps
=================  ==========  ==========
