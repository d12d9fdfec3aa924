R25: the ECO with the AO21 reset bypass
=======================================

R24 showed that the AO222 bypass gives the raw reset pin a path past its
synchronizer in functional mode. The bypass is now
``rst_in_n & scan_mode | released`` (AO21, ``eco/rtl.patch`` at
``90daca4``). With the synchronizer released, its output holds the domain
reset high through any change of ``scan_mode``; in functional mode the
case value on ``scan_mode`` cuts the pin off as in 1.0; in test mode a low
pin reaches the domain through the A term and also clears the
synchronizer, so the pin decides as before. The RTL drops the inverter of
``scan_mode``, and the ECO script removes the 1.0 inverters that only the
old muxes read.

``eco/eco.tcl`` at ``90daca4`` ran on the same R15 database as R23, by its
command outside make (the patched RTL synthesized again: 70,119 cells).

=========================  ==============  ==============
Figure (ECO's own report)  R25             R23 (AO222)
=========================  ==============  ==============
Cone gates added           8,073           8,186
New registers              4               4
Reset bypass cells added   5               5
Repair buffers added       474             521
1.0 cells removed          5,040           5,035
1.0 cells moved            0               0
1.0 cells faster Vt        0               74
Nets routed by the ECO     12,392          12,598
Router markers             0               0
Repair rounds              1               2
Setup, func                +49.6 ps        +49.7 ps
Setup, capture             +49.7 ps        +49.7 ps
Hold, shift                +10.2 ps        +10.0 ps
=========================  ==============  ==============

The cone count moves with each resynthesis of the patched RTL, since the
change of one small module reorders the synthesizer's work elsewhere.

On this layout:

- ``signoff run signoff/bayberry_bwp_eco1.toml --only
  crossings,frozen,goals``: crossings 12 of 12 passed, frozen 6 of 6
  (5,040 listed removals), nets_rerouted 18,463 (open). The goals item
  also errs on the figures that only a whole run measures, as a partial
  run must.
- ``occ-gate-check`` 8 of 8 and ``occ-gate-mode-check`` 16 of 16 passed
  with the ECO's own parasitics, with no change on any of the five reset
  synchronizer outputs.

The hand-off views, frozen exceptions and ``doc/layout.png`` of
``2e6da2e`` come from this run. R26 is the whole ``make signoff`` of
``cf4c0f2`` from a clean clone.
