R43: slew on the scan_mode and scan_en trees, and the timed scan shift
======================================================================

Layout of ``ff97399`` from a clean clone (``make build/layout/final.gds
TOOL_THREADS=8``), the same RTL and synthesis as R41, with the stage before
the ECO stage now also repairing slew with the case analysis of
``scan_mode`` and ``scan_en`` taken off (R42):

.. code-block:: text

   inverters: 23 clock inverters on data nets replaced by plain inverters
   markers: 143 in the detailed route
   route fixes: 251 nets routed again
   markers: 0 left
   slew: 14 cells added or resized with the case analysis of scan_mode and scan_en off
   route fixes: 26 nets routed again
   markers: 0 left

``signoff run signoff/bayberry_bwp.toml --only electrical`` on this layout:
``PASS electrical 19 of 19 items passed`` (R42: 16 of 19). The ECO stage's
timing was within 0.1 ps of R41's (+106.8 ps at SS in func, +11.6 ps of
hold in fast shift). The die stayed at 33,925 um2, since the synthesis was
unchanged; R44 takes that up.

The timed scan shift
--------------------

R42's own checks, run in the same make on R41's layout, all passed but one:
the timed scan shift at SS failed with five chains each one bit wrong, three
of them unknown, and four ``$setup`` checks on SI tripped at 35.29 ns, the
first ``scan_clk`` edge. The bench set the first bit on ``scan_in`` at the
instant of that edge, while every later bit follows the edge before it. The
``scan_in`` paths carry hold buffers for the tester's zero hold, so at SS the
first bit reached some chains' first flop after its clock. The bench now
sets the first bit a period ahead of the first edge (``e9d0ec7``).
On R41's layout the fixed bench passed at FF and SS with no timing check
tripped, and ``make scan-shift-timed-cases`` still caught both of its cases
(a scan flop with SE tied low, and the D checks kept).
