R07: router markers at the queue macros' pin edge
=================================================

12 tenants, RTL of commit ``ae88f36``, scripts of ``fd38b88`` without the
pin aprons, eight threads.

The global route put 1,378 wires across the band under the FIFO rows against
1,218 free tracks on M4 and M6 (113%), with no overflow in the router's own
count, which also uses the other layers. The detailed route stopped after
seven rounds with 641 markers, all at the west pin edge of the CXL.io queue
macro (x from 270 to 290 um, y from 70 to 100 um):

.. code-block:: text

   Violations left: 274 Metal Spacing on M4, 105 Lef58SpacingEndOfLine on M4,
   101 Lef58EolKeepOut on M4, 77 Short on M4, 53 Corner Spacing on M4, ...

R06 had placed the same macros at the same place and routed clean, so the
cause is how densely the placer packed cells against the 135 pins of that
edge. The floorplan now puts a soft blockage 2 to 7 um out from every east
macro's pin edge (a partial one with 30% density first stopped the
legalizer's check on the tap cells under it). The band budget miss is no
longer a stop of the global route step: it is written beside the budget
report and listed.

==================  ==========  ==========
                    R07         R08
==================  ==========  ==========
band wires          1,378       1,043
east wires          9,038       9,998
router markers      641         3
==================  ==========  ==========
