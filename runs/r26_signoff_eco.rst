R26: whole sign-off of the ECO with the AO21 reset bypass
=========================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a clean clone of
commit ``cf4c0f2`` with an empty build folder, started at 00:09. Synthesis
and the 1.0 layout took 11 minutes, the ECO with its synthesis and the GDS
6.5, the hand-off views 4, and the ECO gave exactly R25's figures. The sign-off run took 43
minutes (00:31 to 01:14).

Verdict::

  SIGNOFF OPEN bayberry_bwp_eco1 (not signed off): 29 passed; open: goals;
  not applicable: antenna, levels, faults, record

The one open item is the ECO's own target of rerouted nets, in
``signoff/pending``: nets_rerouted 18,463 against at most 15,000. The
other goals: cells_added 8,556 (at most 12,000), cells_removed 5,040 (at
most 9,500), cells_moved 0 (at most 0), cells_resized 0.

Figures, against R22 and 1.0's whole sign-off R16
-------------------------------------------------

==========================  ================  ================  ================
Figure                      R26               R22               1.0 (R16)
==========================  ================  ================  ================
Setup, SS func              +52.1 ps          +52.1 ps          +58.8 ps
Setup, SS capture           +63.0 ps          +63.0 ps          +64.9 ps
Setup, SS shift             +339.4 ps         +341.1 ps         +357.6 ps
Hold, worst (shift, FF)     +9.2 ps           +9.4 ps           +9.3 ps
Hold, func and capture, FF  +20.3 ps          +20.1 ps          +20.3 ps
Synthesized cells           70,095            70,225            68,598
Placed cells (no fill)      89,997            90,089            86,481
Power, TT workload          101.04 mW         101.04 mW         100.9 mW
Static IR drop              2.14% VDD,        2.14% VDD,        2.14% VDD,
                            2.12% VSS         2.12% VSS         2.12% VSS
Lines, branches covered     99.37%, 97.46%    99.37%, 97.46%    99.28%, 97.21%
Mutants caught              29 of 30, 19 of   28 of 30, 19 of   28 of 30, 19 of
                            20 control        20 control        20 control
Gate-level runs             24 of 24          24 of 24          24 of 24
Rerouted nets               18,463            18,421            -
==========================  ================  ================  ================

crossings passed 12 of 12, with the AO21 bypass (R24's AO222 failed it).
equiv and rtl passed 6 of 6 each, with ``scan_en`` and ``scan_mode`` at 0.
frozen passed 6 of 6 with 5,040 listed removals; no 1.0 cell moved.
rebuilt passed 16 of 16, so the committed hand-off views and frozen
exceptions (from R25) equal the ones that this clean build wrote.

Mutant survivors: ``bwp_clk_mux.sv:16`` (the core OCC mux's inverted select
stuck at 1) and ``bwp_regs.sv:122`` (the register port's capture condition
inverted for the captured fields). ``bwp_resp.sv:312``, which survived R22
and R24, is caught by the full-queue link reset added in ``cdeefe0``. For
the two survivors no test was written, because no sequence that the test
protocol and the interface allow tells them apart: the mux's select rises
at least 7 ns after the last pulse of a capture window, and the register
port's fields are loaded with ``request`` at least two core edges before
the capture and stay put until after the decode. With B2 tied to 1 the
patched OCC bench passed all twelve runs, as without it.

Own checks and acceptance
-------------------------

In the same make, on the ECO's layout with sign-off's parasitics of each
corner:

- OCC on the patched RTL, entry and exit at both synchronizer phases, two-
  and four-state: passed, 8 runs.
- OCC on the routed netlist: ``occ-gate-check`` 8 of 8 and
  ``occ-gate-mode-check`` 16 of 16 at SS and FF, with no change on any of
  the five reset synchronizer outputs.
- Four-state reset: passed, control outputs known from 60 ns.
- Scan shift on the routed netlist: passed, 48 chains, 15,440 flops.
- Clock insertion and skew in func and capture: SS core 311.2 / 51.4 ps,
  link 244.1 / 42.5 ps; TT core 229.5 / 37.7 ps; FF core 185.6 / 32.6 ps
  (limits 350 and 80 ps), all passed.
- SLVT share: 2.7% (2,420 of 89,997 cells), passed.
- The OCC synchronizer paths (E2), the same in func, shift and capture,
  both counter bits taken at their worst:

  ====  ==============  ==============  ============
  OCC   Path            Setup, SS       Hold, FF
  ====  ==============  ==============  ============
  core  gate enable     +672.3 ps       +173.3 ps
  core  counter clear   +836.7 ps       +40.4 ps
  link  gate enable     +638.5 ps       +130.8 ps
  link  counter clear   +780.4 ps       +36.3 ps
  ====  ==============  ==============  ============

After ``occ-paths`` the make began to rebuild the 1.0 layout: the mode
synchronizers' check ran in the sub-make that carries the ECO's check
settings, whose constraint paths change the 1.0 floorplan stamp, and its
prerequisite, the ECO's netlist, then looked stale. The make was stopped
at the 1.0 global route, before the ECO's files were touched.
``aa1201b`` moves that check into the plain sub-make. The three checks
left were then run on R26's layout by their recipe commands, outside
make, and passed:

- ``mode-sync-check``: both synchronizers, each clocked from its own fast
  clock.
- ``eco-layout-check``: utilization 51.99% on the 1.0 floorplan (the one
  the stopped make had just rebuilt from the same netlist and scripts);
  macros, pins, order, keep-outs, scan, layers and the port strip (4,874
  link and 6,545 fabric port cells) on the ECO's final DEF.
- ``eco-accept``: every check at SS and FF, and the abstract against the
  GDS.

CI, ``.ci/run`` on a fresh clone of ``cf4c0f2`` with an empty HOME, passed
in 10 minutes 36 seconds, at low priority beside R26. R27 is the whole
``make signoff`` of ``aa1201b`` with the make fix.
