R38 and R39: whole sign-off of the recovery stage
=================================================

R38 is ``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a clean
clone of commit ``b2c8ec3`` with an empty build folder, started at 15:04.
It rebuilt 1.0 (to 15:09:47), the 1.1 ECO (to 15:12:44), the recovery
stage (to 15:19:23; the same change record as R37's run 7) and the hand-off
views (15:19:42), and the sign-off run wrote its report at 15:44:39. CI
(``.ci/run`` on another fresh clone of ``b2c8ec3``, empty HOME, at the
lowest priority beside R38) passed in 12.5 minutes.

Verdict::

  SIGNOFF FAIL bayberry_bwp_eco2 (not signed off): 28 passed; failed:
  electrical, goals; not applicable: antenna, levels, faults, record

The two failures::

  FAIL  electrical   4 of 19 items passed, 265 s
        fail slew/func/SS: 15 pins over; worst hold13021/Y 0.5413 ns (at most 0.32), hold13110/Y 0.5393 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst hold13021/Y 23.63 fF (at most 23.04)
        ...
  FAIL  goals        10 of 11 items passed, 0 s
        fail cell_area_um2: 12219 (at most 12142)

The slew misses were delay cells that drove more than one pin or a long
wire; the stage had judged them by hold and setup alone. Commit ``263e438``
keeps a delay cell only where it drives one pin with less than 200 ps of
slew, and the stage then kept 3,330 delay cells instead of 4,237 (88,009
cells).

R39 is the same ``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` at
``263e438`` in the development build, where only the stage, the hand-off
views and the sign-off ran again. It is not a clean clone.

Figures
-------

==========================================  ===========  ===========  ===========  ================
Figure                                      1.1 (R33)    1.2 target   R38          R39
==========================================  ===========  ===========  ===========  ================
Placed cells                                89,232       85,000       87,773       88,009
Cell area, um2                              12,390.6     12,142       12,218.8     12,252.1
Power on the TT workload, mW                100.98       100.55       100.41       100.62
  internal, switching, leakage              23.17,       -            22.74,       22.87,
                                            15.77, 0.041              15.64, 0.028 15.72, 0.028
  clock, registers, logic, macros           8.53, 18.70, -            8.54, 18.70, 8.54, 18.70,
                                            9.59, 64.16               9.02, 64.15  9.23, 64.15
Worst setup at SS, func, ps                 +58.8        +58.8        +60.0        +59.5
Worst setup at SS, capture, ps              +69.7        +69.7        +70.6        +70.3
Worst setup at SS, shift, ps                +337.4       +337.4       +337.7       +337.6
Worst hold at FF, ps (shift)                +9.2         +9.2         +9.1         +9.3
Worst hold at FF, func and capture, ps      +20.1        -            +20.1        +9.3F
Cells added, removed, moved                 -            1,000,       105, 1,564,  88, 1,311,
                                                         8,700, 0     0            0
Nets rerouted                               -            15,000       9,027        6,980
Cells resized (Vt and delay cells)          -            -            6,794        5,905
IR drop                                     2.14%        -            2.14%        2.14%
==========================================  ===========  ===========  ===========  ================

R38's other checks, as the run printed them::

  PASS  rebuilt      16 of 16 items passed, 3 s
  PASS  lock         2 of 2 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 116 s
  PASS  frozen       6 of 6 items passed, 141 s
  PASS  design       14 of 14 items passed, 149 s
  PASS  lvs          7 of 7 items passed, 209 s
  PASS  coverage     3 of 3 items passed, 231 s
  PASS  parasitics   3 of 3 items passed, 264 s
  FAIL  electrical   4 of 19 items passed, 265 s
  PASS  slack        63 of 63 items passed, 266 s
  PASS  corners      14 of 14 items passed, 266 s
  PASS  crossings    12 of 12 items passed, 384 s
  PASS  rtl          6 of 6 items passed, 386 s
  PASS  bench        18 of 18 items passed, 388 s
  PASS  power        5 of 5 items passed, 804 s
  PASS  routing      5 of 5 items passed, 854 s
  PASS  macros       15 of 15 items passed, 868 s
  PASS  gatesim      24 of 24 items passed, 917 s
  PASS  drc          3 of 3 items passed, 948 s
  PASS  ir           2 of 2 items passed, 955 s
  PASS  mutants      2 of 2 items passed, 1121 s
  PASS  constrained  26 of 26 items passed, 1384 s
  PASS  clocks       27 of 27 items passed, 1384 s
  PASS  exceptions   3 of 3 items passed, 1384 s
  PASS  sdc          35 of 35 items passed, 1385 s
  N/A   levels       no macro is a hardened block with a gds and no netl
  FAIL  goals        10 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not co

R39's checks::

  PASS  rebuilt      16 of 16 items passed, 3 s
  PASS  lock         2 of 2 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 46 s
  PASS  placement    4 of 4 items passed, 47 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 130 s
  PASS  design       14 of 14 items passed, 150 s
  PASS  frozen       6 of 6 items passed, 176 s
  PASS  coverage     3 of 3 items passed, 184 s
  PASS  grid         7 of 7 items passed, 190 s
  PASS  lvs          7 of 7 items passed, 250 s
  PASS  rtl          6 of 6 items passed, 297 s
  PASS  parasitics   3 of 3 items passed, 391 s
  FAIL  electrical   16 of 19 items passed, 393 s
  PASS  crossings    12 of 12 items passed, 394 s
  PASS  slack        63 of 63 items passed, 394 s
  PASS  corners      14 of 14 items passed, 394 s
  PASS  power        5 of 5 items passed, 447 s
  PASS  bench        18 of 18 items passed, 462 s
  PASS  ir           2 of 2 items passed, 680 s
  PASS  macros       15 of 15 items passed, 680 s
  FAIL  gatesim      23 of 24 items passed, 979 s
  PASS  drc          3 of 3 items passed, 994 s
  PASS  routing      5 of 5 items passed, 1004 s
  PASS  mutants      2 of 2 items passed, 1171 s
  PASS  constrained  26 of 26 items passed, 1496 s
  PASS  exceptions   3 of 3 items passed, 1496 s
  PASS  clocks       27 of 27 items passed, 1497 s
  PASS  sdc          35 of 35 items passed, 1498 s
  N/A   levels       no macro is a hardened block with a gds and no netl
  FAIL  goals        9 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not co

R39's verdict and the failures that R38 did not have::

  SIGNOFF FAIL bayberry_bwp_eco2 (not signed off): 27 passed; failed:
  gatesim, electrical, goals; not applicable: antenna, levels, faults, record

  FAIL  electrical   16 of 19 items passed, 393 s
        fail slew/func/SS: 4 pins over; worst rebuffer11776/Y 0.3409 ns (at most 0.32), rebuffer11774/Y 0.3245 ns (at most 0.32)
  FAIL  gatesim      23 of 24 items passed, 979 s
        fail final/test=registers: fails from seed2: BENCH FAIL: registers, 3 errors, after: ERROR 399.800 ns:
        register 0014 reads 00000002, expected 00000000 under mask ffffffff
  FAIL  goals        9 of 11 items passed, 0 s
        fail power_mw: 100.62 (at most 100.55)
        fail cell_area_um2: 12252 (at most 12142)

What the two runs show
----------------------

R38's own checks all passed inside its make (the checks of the routed
netlist: OCC 8 of 8 and 16 of 16 at SS and FF, scan shift 48 chains, the
timed scan shift at FF and SS, clock insertion and skew at SS, TT and FF,
SLVT 1.1%, the mode synchronizers, floorplan and port strip, and the
acceptance at a small top at SS and FF with the GDS against the abstract).
The make ended with status 2 only for the sign-off verdict. R39's own
checks ran after the sign-off in the same make and all passed; its make
also ended with status 2 only for the sign-off verdict.

The slew misses that remain in R39 are setup repair buffers of 1.0
(``rebuffer11776`` and three others) whose loads grew when a hold buffer
behind them came out: the removal rule judges the driver's setup slack,
not its slew. Hold repair after routing ran without ``repair_design``.
Adding it to the stage's route step is the next change; it was written but
not run, and is not committed.

The gate-level failure in R39 is sign-off's zero-delay run of the
``registers`` test with the second random start state of the flops, at the
register port (address 0x14 reads 2 where the bench expects 0). R38's
netlist passed the same 24 runs, sign-off proved R39's netlist equal to the
patched RTL and to its synthesis (equiv 6 of 6, rtl 6 of 6), and the two
netlists differ only in which hold buffers became delay cells and in the
repair buffers. The cause was not found in this session. It is listed as
a miss, with R39's netlist and log kept in the development build.

Power fell by 0.56 mW in R38 (100.98 to 100.41), within its goal, almost
all of it in the combinational group (9.59 to 9.02 mW, the hold buffers
replaced by delay cells and the removed ones) and leakage (0.041 to 0.028
mW, the cells moved to RVT). R39 keeps 907 fewer delay cells and saves
0.36 mW, which misses the goal.

Hold at FF in shift is +9.07 ps in R38, 0.1 ps under 1.1's +9.18, and
+9.34 ps in R39. The endpoint is one of 1.1's that keeps its 1.1 hold.
Setup at SS is at or above 1.1's in every mode in both runs.

``runs/signoff.csv`` holds R39's figures for ``bayberry_bwp_eco2``.

The misses stand in ``signoff/pending`` with R39's figures. No run was
made with that list in place, and no release run of 1.2 was made.
