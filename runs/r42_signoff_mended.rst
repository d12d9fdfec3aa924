R42: whole sign-off of the mended RTL's first layout
====================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on the clean clone of
R41 after the hand-off views of that layout were committed (``7590a1d``).
The sign-off took 59 minutes, most of it in the constraint audit, beside
other runs on the machine.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1422 s
           fail slew/func/SS: 11 pins over; worst u_rst_core_in_link.u_bypass_oa/B2
           0.4044 ns (at most 0.32), rebuffer8563/A 0.4044 ns (at most 0.32)
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 33925 (at most 33740)
   SIGNOFF FAIL bayberry_bwp (not signed off): 27 passed; failed: electrical,
   goals; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them bench (18 of 18), gatesim (24 of 24),
equiv and rtl (6 of 6 each), crossings (13 of 13), mutants (the same two
survivors as release 1.1's R33: the core clock mux's inverted select stuck
at 1, and the register capture condition inverted for the captured fields),
slack (63 of 63; setup +118.7 ps, hold +9.4 ps), DRC, LVS, IR drop and the
constraint audit.

Slew
----

The eleven pins are on the ``scan_mode`` and ``scan_en`` trees. Every
mode's case analysis holds both inputs constant, and the layout's timer
then gives their nets no slew (34.7 ps at the worst pin), so its repair
leaves them, while sign-off times their slew as on any other net. With the
case analysis taken off, the layout's timer reads 432.6 ps there. The new
reset copies add two loads to the ``scan_mode`` net behind a one-drive
inverter; the ``scan_en`` tree was 0.8 ps over the limit on one net. The
stage before the ECO stage now repairs slew once more with that case
analysis taken off (``ff97399``): 11 violations, 12 cells resized and 2
buffers added, 26 nets routed again. ``signoff run --only electrical`` on
the layout that followed (R43) passed 19 of 19.

Outline
-------

The floorplan script of release 1.0 sizes the core from the synthesized
cells at 52% utilization and a 3:1 aspect. The mended RTL synthesizes to
15,902.3 um2 (15,833.6 for the 1.1 RTL, 15,638 for 1.0), which gives a die
of 316.49 x 107.19 um, 33,925 um2, over the specification's 33,740. The 1.1
RTL alone would give about 33,790 um2. R44 takes this up.
