R22: whole sign-off of the release 1.1 ECO layout with the R21 fixes
====================================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a fresh checkout of
commit ``3d8b554``. The checkout's build folder held the 1.0 layout, rebuilt
that session from the committed files, and ``make eco`` had run on it with
the script of ``843ffcd``, which adds a buffer at the ``scan_mode`` driver for
each mode synchronizer. The sign-off run took 51 minutes (21:01 to 21:52),
then the project's own checks and the acceptance run followed in the same
make.

Verdict::

  SIGNOFF OPEN bayberry_bwp_eco1 (not signed off): 29 passed; open: goals;
  not applicable: antenna, levels, faults, record

The one open item is the ECO's own target of rerouted nets, listed in
``signoff/pending``: nets_rerouted 18,421 against at most 15,000. The other
goals: cells_added 8,640 (at most 12,000), cells_removed 5,032 (at most
9,500), cells_moved 0 (at most 0).

Figures, against 1.0's whole sign-off R16
-----------------------------------------

==========================  ================  ================
Figure                      1.1 (R22)         1.0 (R16)
==========================  ================  ================
Setup, SS func              +52.1 ps          +58.8 ps
Setup, SS capture           +63.0 ps          +64.9 ps
Setup, SS shift             +341.1 ps         +357.6 ps
Hold, worst (shift, FF)     +9.4 ps           +9.3 ps
Hold, func and capture, FF  +20.1 ps          +20.3 ps
Synthesized cells           70,225            68,598
Placed cells (no fill)      90,089            86,481
Power, TT workload          101.04 mW         100.9 mW
Static IR drop              2.14% VDD,        2.14% VDD,
                            2.12% VSS         2.12% VSS
Lines, branches covered     99.37%, 97.46%    99.28%, 97.21%
Mutants caught              28 of 30, 19 of   28 of 30, 19 of
                            20 control        20 control
Gate-level runs             24 of 24          24 of 24
==========================  ================  ================

equiv and rtl passed: the netlist that sign-off writes from the ECO's
database equals the resynthesized patched RTL and the patched RTL, with
``scan_en`` and ``scan_mode`` at 0. gatesim passed all 24 items, with seeds
1 to 3 and all-ones start values, on that netlist and on the resynthesized
one; among them ``isolation`` holds the depth-1 rate test of all 24 buckets.
crossings (13 of 13) and electrical (19 of 19) passed after R21's fixes.
frozen passed 6 of 6 with the 5,032 removed 1.0 gates listed; no 1.0 cell
moved.

Mutant survivors: ``bwp_clk_mux.sv:16`` and ``bwp_regs.sv:122`` as in R21,
and ``bwp_resp.sv:312`` (``u_resp.queue_push`` stuck at 1 in the queue-full
compare), which R21 caught. R22's bench no longer judges outputs before the
power-on reset releases; R21's catch of this mutant most likely came from
that window, which was not traced. None of the three modules changed in the
ECO, and no test was added for any of them.

Own checks and acceptance
-------------------------

The own checks ran on the ECO's layout after the sign-off run, with
sign-off's parasitics of each corner (``make eco-checks`` inside ``make
signoff``):

- OCC on the patched RTL, test entry and exit at both synchronizer phases,
  two-state and four-state: passed, 8 runs.
- OCC on the routed netlist (``occ-gate-check``), entry and exit at both
  phases and both enable delays: SS passed 4 of 4; FF failed 2 of 4, both
  early-phase runs, on a timing check of the core domain's watched leaf flop
  (``u_tracker.free_map[163]``) at 20.35 ns. Around 20.33 ns the
  simulator also reports setup checks tripping in many core-domain flops
  (``u_sched``, for one), each about 7 ps after a change at the flop's
  input against a 13 to 16 ps limit, while the OCC output's pulses and the
  leaf's clock stay clean (high 0.560 ns, low 0.551 ns). The source of that
  input change was not found. The same check passed all eight runs on
  R21's layout, which lacked the mode buffers. A rerun of that run with a probe showed ``scan_mode`` rising at
  20.0 ns and the D input of ``u_sched.gnt_onehot[9]``, a synchronously
  reset flop, falling at 20.328 ns, 7 ps before a core clock edge that the
  gate still passes during the synchronizer's latency. The OCC bench ties
  the reset pins low, and each reset synchronizer's bypass, selected by the
  raw ``scan_mode``, hands the domain the pin's reset at test entry; that
  is the likely source of the change, not yet confirmed signal by signal.
  In 1.0 the gate closed at once and no edge followed.
  The item stands in ``signoff/pending`` as an own row.
- Four-state reset (xcheck): passed, control outputs known from 60 ns.
- Scan shift on the routed netlist: passed, 48 chains, 15,440 flops.
- Clock insertion and skew in func and capture at SS, TT and FF: passed.
  SS core 310.8 / 51.1 ps, link 244.1 / 42.4 ps; TT core 229.2 / 37.5 ps;
  FF core 185.2 / 32.3 ps (limits 350 and 80 ps).
- SLVT share: passed, 2.9% (2,571 of 90,089 cells).
- The mode synchronizers' structure (``mode-sync-check``) and the paths of
  each OCC (``occ-paths``): passed. Both new paths of each OCC at SS and FF
  in every mode (E2)::

    ======  =======  ====  ==============  ==========  =========
    Corner  Mode     OCC   Path            Setup ps    Hold ps
    ======  =======  ====  ==============  ==========  =========
    SS      func     core  gate enable         +676.8     +313.8
    SS      func     core  counter clear       +856.0     +118.4
    SS      func     link  gate enable         +616.3     +260.2
    SS      func     link  counter clear       +778.7      +79.8
    SS      shift    core  gate enable         +676.8     +313.8
    SS      shift    core  counter clear       +856.0     +118.4
    SS      shift    link  gate enable         +616.3     +260.2
    SS      shift    link  counter clear       +778.7      +79.8
    SS      capture  core  gate enable         +676.8     +313.8
    SS      capture  core  counter clear       +856.0     +118.4
    SS      capture  link  gate enable         +616.3     +260.2
    SS      capture  link  counter clear       +778.7      +79.8
    FF      func     core  gate enable         +858.7     +170.8
    FF      func     core  counter clear       +973.6      +50.9
    FF      func     link  gate enable         +783.4     +135.8
    FF      func     link  counter clear       +879.5      +32.7
    FF      shift    core  gate enable         +858.7     +170.8
    FF      shift    core  counter clear       +973.6      +50.9
    FF      shift    link  gate enable         +783.4     +135.8
    FF      shift    link  counter clear       +879.5      +32.7
    FF      capture  core  gate enable         +858.7     +170.8
    FF      capture  core  counter clear       +973.6      +50.9
    FF      capture  link  gate enable         +783.4     +135.8
    FF      capture  link  counter clear       +879.5      +32.7
    ======  =======  ====  ==============  ==========  =========

- The floorplan, scan-order and port-strip check (``eco-layout-check``)
  and the acceptance run (``eco-accept``) did not run inside the make:
  ``eco-layout-check`` asked for the 1.0 floorplan with the ECO's
  constraint paths, which the 1.0 floorplan stamp holds, so make began to
  rebuild the 1.0 layout, and would then have redone the ECO over the
  signed-off one; the make was stopped during that rebuild. Both were then
  run on R22's layout by their recipe commands, outside make, and passed:
  utilization 51.99% on the 1.0 floorplan; macros, pins, order, keep-outs,
  scan, layers and the port strip (4,874 link and 6,548 fabric port cells)
  on the ECO's final DEF; acceptance at SS and FF and the GDS against the
  abstract. ``eco/eco.mk`` now runs the floorplan check without the ECO's
  settings; that change has not yet run inside a whole ``make signoff``.
