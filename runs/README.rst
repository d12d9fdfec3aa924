Runs
====

One row per run that decided something. Slack is the worst setup slack of
the slow corner in functional mode, hold the worst hold slack over all modes
and corners, both in ps and from the stage's own timing (synthesis estimate,
layout estimate after placement or routing) unless the row says sign-off.
A dash means the run did not reach or did not measure that figure.

===  =======  ==============  ======  =======  =======  ========  =======  ======  ======  ===========================
Run  Commit   Stage reached   WNS ps  TNS ps   Hold ps  Overflow  Router   Cells   Area    Note
                                                                  markers          um2
===  =======  ==============  ======  =======  =======  ========  =======  ======  ======  ===========================
R01  4c16f6e  synthesis       -285.7  -32,094  -        -         -        60,542  14,564  12 tenants; 16 gave 66,309
R02  5b9eb61  synthesis       -66.4   -2,935   -        -         -        67,502  -       after two RTL timing passes
R03  (tree)   global route    +72.8   0        +1.1     0         -        82,561  -       16 tenants; scan_out misses
R04  bdbc27a  clock tree      +7.2    0        -148.8   -         -        -       -       SRAM clocks 330 ps late
R05  e42119d  detailed route  +61.2   0        +6.9     0         9        75,858  -       FIFO row seam
R06  e42119d  GDS             +150.0  0        -49.4    0         0        82,839  -       first clean route
R07  fd38b88  detailed route  +112.9  0        +5.2     0         641      -       -       queue macro pin edge
R08  7037569  GDS             +131.6  0        -40.2    0         3        84,645  -       pin aprons; judged by R09
R09  7037569  sign-off        met     -        met      -         3        -       -       whole sign-off of R08
R10  0c54fbd  GDS             +81.9   0        +7.9     0         0        84,773  18,374  port buffers, ECO stage
R11  0c54fbd  sign-off        met     -        -1.7     -         0        -       -       whole sign-off of R10
R12  63b5f5c  GDS             +81.9   0        +14.1    0         0        86,034  18,472  ECO hold margin 15 ps
R13  9a38749  sign-off        +94.4   -        +3.5     -         0        -       -       whole sign-off of R12
R14  6a2248f  sign-off        -       -        -        -         -        -       -       constraint audit of R12
R15  27fc853  GDS             +55.6   0        +9.7     0         0        86,481  18,505  budgets on parasitics
R16  cfd7949  sign-off        +58.8   -        +9.3     -         0        -       -       whole sign-off of R15, PASS
R17  95811bb  release         +58.8   -        +9.3     -         0        -       -       release run of R15, PASS
R18  84e79cf  bench, OCC      -       -        -        -         -        -       -       new cases on 1.0 RTL and netlist
R19  4f191e0  ECO GDS         +49.7   0        +10.2    -         0        89,838  -       1.1 ECO; 16,095 nets rerouted
R20  e7c9513  ECO GDS         +49.7   0        +10.1    -         0        90,086  -       exact reuse; 18,292 rerouted
R21  9ea0393  sign-off        +52.1   -        +9.2     -         0        -       -       whole sign-off of R20, FAIL
R22  3d8b554  sign-off        +52.1   -        +9.4     -         0        90,089  -       whole sign-off, OPEN (goals)
R23  1a5ceed  ECO GDS         +49.7   0        +10.0    -         0        90,162  -       AO222 reset bypass
R24  328880c  sign-off        +52.1   -        +9.9     -         0        90,162  -       whole sign-off of R23, FAIL
R25  90daca4  ECO GDS         +49.6   0        +10.2    -         0        89,997  -       AO21 reset bypass
R26  cf4c0f2  sign-off        +52.1   -        +9.2     -         0        89,997  -       whole sign-off, OPEN (goals)
R28  ebf1472  sign-off        +52.1   -        +9.2     -         0        89,997  -       same, own checks inside make
R29  (tree)   ECO GDS         +17.8   0        +10.1    -         0        89,143  -       one cap compare; not kept
R30  (tree)   ECO GDS         +49.6   0        +10.2    -         0        89,997  -       grant loop +134.7 kept
R31  5f011c2  sign-off        +52.1   -        +9.2     -         0        89,997  -       whole sign-off, OPEN (goals)
R32  788a45e  ECO GDS         +53.8   0        +9.8     -         0        89,232  -       proved reuse; 14,753 rerouted
R33  88f7e57  sign-off        +58.8   -        +9.2     -         0        89,232  -       whole sign-off, PASS
R34  88f7e57  release         +58.8   -        +9.2     -         0        89,232  -       release run of R33
R35  88f7e57  sign-off        +58.8   -        +9.3     -         0        -       -       1.0 configuration, 1.0 layout
R36  1c7a7ef  base            -       -        -        -         -        89,232  12,391  1.2 base on the 1.1 layout
R37  b2c8ec3  recovery GDS    +53.9   0        +9.7     -         0        87,773  12,219  1.2 stage, run 7 of 7
R38  b2c8ec3  sign-off        +60.0   -        +9.1     -         0        87,773  12,219  whole sign-off of 1.2, FAIL
R39  263e438  sign-off        +59.5   -        +9.3     -         0        88,009  12,252  dev build, FAIL
R40  e86b48c  GDS             +88.2   0        +11.2    0         0        88,351  -       1.1 RTL from synthesis
R41  5696f3e  GDS             +106.8  0        +11.5    0         0        89,627  -       mended RTL, route fixes
R42  7590a1d  sign-off        +118.7  -        +9.4     -         0        89,627  12,403  whole sign-off of R41, FAIL
R43  ff97399  GDS             +106.8  0        +11.6    0         0        89,628  -       slew stage; electrical passes
R44  ce1dd24  GDS             +89.1   0        +10.0    0         0        86,669  -       high-effort synthesis
R45  6d8da16  sign-off        +93.0   -        +9.4     -         0        86,669  12,157  whole sign-off of R44, FAIL
R46  3af0a48  release         +93.0   -        +9.4     -         0        86,669  12,157  release run of R44, PASS
R47  d718c3a  models          -       -        -        -         -        -       -       protocol models, 15 of 15
R48  a663f40  bench           -       -        -        -         -        -       -       bucket floor case, 12 of 12
R49  145508e  sign-off        +93.0   -        +9.4     -         0        86,669  12,157  whole sign-off, PASS
R50  145508e  release         +93.0   -        +9.4     -         0        86,669  12,157  release run of R49, PASS
===  =======  ==============  ======  =======  =======  ========  =======  ======  ======  ===========================

R03 ran from a working tree between two commits, with a scratch make file;
its figures cannot be rebuilt from one commit. Cells in R03 and R06
include the fill and tap cells of the final stage; from R08 on the final
stage counts cells without them. The GDS rows of R06 and R08 give the
final stage's timing without parasitics, since that stage read none; from
R10 on it reads the ECO's extracted parasitics. Area is the area of the
cells, and from R10 on of the cells and macros, taken from the stage's
utilization; a dash where the record gives none.

R14 is the audit of the constraints alone (``--only
sdc,constrained,exceptions,clocks``); its items all passed, and only the
pending rows that it had been given failed. R15's area is its utilization
of 56.9% of the 32,501 um2 core.

``signoff.csv`` holds the main figures of R45 for ``bayberry_bwp`` (and of
R22, under the 1.1 ECO's name) as ``signoff run --record`` wrote them;
sign-off's record check compares later runs with it.

R18 is ``runs/r18_new_tests_on_10.rst``. R19 is ``runs/r19_eco.rst``: its
cells are the ECO's cells without fill, its slack the ECO's own report, and
the rerouted nets sign-off's count from a partial run of frozen and goals,
over the ECO's target of 15,000.

R20 is ``runs/r20_eco_exact.rst``: the ECO trials after R19, and the kept
ECO with exact gate reuse, since R19's pairing of nets by random values was
found unsound. R21 is ``runs/r21_signoff_eco.rst``: the whole sign-off of
R20's layout, which failed gatesim, crossings and electrical and left the
rerouted-net goal open. R22 is ``runs/r22_signoff_eco.rst``: the whole sign-off of
the ECO layout with R21's fixes, SIGNOFF OPEN with only the rerouted-net
goal open; ``signoff.csv`` now also holds its figures under
``bayberry_bwp_eco1``.

R23 is ``runs/r23_eco_reset_bypass.rst``: the cause of R22's failing OCC
runs (the reset synchronizers' bypass mux pulsing the domain reset at test
entry) and the ECO with an AO222 bypass. R24 is
``runs/r24_signoff_eco_ao222.rst``: the whole sign-off of that layout,
which failed crossings, since the AO222's consensus term gave the raw
reset a path past its synchronizer. R25 is ``runs/r25_eco_ao21.rst``: the
ECO with an AO21 bypass, whose crossings and frozen items passed in a
partial run. R26 is ``runs/r26_signoff_eco.rst``: the whole sign-off of the
AO21 ECO from a clean clone, SIGNOFF OPEN with only the rerouted-net goal
open, every own check passing; ``signoff.csv`` holds its figures under
``bayberry_bwp_eco1``.

R27, the same whole make on ``aa1201b``, was ended by a restart of the
machine before its verdict and decided nothing. R28 is
``runs/r28_signoff_eco.rst``: the whole ``make signoff`` of ``ebf1472``
from a clean clone, with the same figures as R26 and every own check and
the acceptance run passing inside the make. R29 is
``runs/r29_eco_one_compare.rst``: a trial of the bucket patch with one cap
compare a queue, from a working tree (``eco/rtl.patch`` changed), not kept.
R30 is ``runs/r30_eco_grant_margin.rst``: the ECO with the grant-loop step
of ``5f011c2``, run from the working tree just before that commit, which
restores the grant loop's 1.0 setup margin with 72 threshold-voltage
changes in place.
R31 is ``runs/r31_signoff_eco.rst``: the whole ``make signoff`` of
``5f011c2`` from a clean clone, SIGNOFF OPEN with only the rerouted-net
goal open, every own check passing inside the make, the grant loop at
+134.7 ps; ``signoff.csv`` holds its figures under ``bayberry_bwp_eco1``.
R32 is ``runs/r32_eco_proved_twins.rst``: the ECO that reuses 1.0 nets
proved equal by SAT sweeping and holds the 1.0 nets that its patch did not
touch during repair, its trials from the working tree and ``make eco`` at
the scripts of ``788a45e``, with a partial sign-off of its layout. R33 is
``runs/r33_signoff_eco.rst``: the whole ``make signoff`` of ``88f7e57``
from a clean clone, SIGNOFF PASS with every own check passing inside the
make; ``signoff.csv`` holds its figures under ``bayberry_bwp_eco1``. R34 is
``runs/r34_release_eco.rst``: the release run on R33's clone and build.
R35 is ``runs/r35_config10.rst``: release 1.0's configuration on the 1.0
layout that R33 rebuilt, every check passing once the 1.0 GDS was built.
