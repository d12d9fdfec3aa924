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

Grant and bucket paths
----------------------

``scripts/grant_paths.tcl`` (``make grant-paths``'s script) at ``73f3806``
on the 1.0 layout and on this one, each with the flow's own extraction,
worst setup slack at SS. Func and capture now agree, as they must, since
the clocks and the logic are the same:

==============  ===========  ===========
Group           1.0 ps       1.1 ps
==============  ===========  ===========
grant           +126.0       +114.2
bucket          +56.8        +56.2
token flags     +113.4       +63.1
==============  ===========  ===========

The grant loop keeps 114.2 ps, 11.8 ps less than in 1.0, so the 1.0
margin is not kept. Until ``73f3806`` the script's func figures (R20:
grant +144.5 and +120.5 ps, bucket +10.1 and +6.3 ps) were not the grant
loop: the script lifts the func case on ``scan_mode`` to time through the
OCC gates, which also freed the reset bypass select, and the worst paths
were the reset pins' paths past their synchronizers under the 1 ns reset
bound. On this layout that gave -78.6 ps into ``u_quota.bucket[50]``
before the fix. The script now holds the five bypass selects at 0 in func.

The hand-off views, frozen exceptions and ``doc/layout.png`` of
``2e6da2e`` come from this run. R26 is the whole ``make signoff`` of
``cf4c0f2`` from a clean clone.
