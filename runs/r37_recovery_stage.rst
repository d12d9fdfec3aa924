R37: the area and power recovery stage on the routed 1.1 database
==================================================================

Release 1.2 is a second scripted stage on the routed and filled 1.1
database (``eco2/stage.tcl``, ``make eco2``). It removes hold buffers where
every endpoint behind them keeps 10 ps of hold at SS and FF in all three
modes, rebuilds the remaining hold chains with the kit's HB delay cells,
shares tie cells, and moves LVT and SLVT cells to RVT where the paths
through them have setup slack to spare. It moves no 1.1 cell, places no
new cell outside free sites, reroutes only the nets that it touched, and
saves a database after each step. The runs below were made in the
development build (``build/``), whose 1.0 and 1.1 databases are R33's byte
for byte. The size and power goals of ``signoff/bayberry_bwp_eco2.toml``
were set from the base (R36) in ``1c7a7ef``, before the first of them, and
were not changed afterwards.

The stage's steps
-----------------

Clock cells are not changed (P2): the 761 clock tree and SRAM clock pin
buffers, the clock gates and the OCC and clock mux cells keep their 1.1
masters, so no leaf cluster moves. The change record lists them.

Hold buffers are removed in rounds on the timing of the round before. A
buffer goes where the worst hold slack through it, less its own delay
(the larger of its early and late steps), less the delay of every other
buffer that the round takes off the same endpoints, keeps 10 ps and a
4 ps allowance for the rerouted wire. Where its driver has other loads,
the driver must keep 80 ps of setup slack for the added load.

The remaining hold chains (buffers in a row, each the only load of the
one before) are rebuilt with HB1 to HB4. The last buffers of a chain take,
in place, the longest delay cell that fits each one's width, the buffers
ahead of them go, and as few are kept as still hold 10 ps plus the
allowance. The last cell then takes the shortest delay cell that still
serves. A rebuild is taken only where the chain's end keeps 80 ps of
setup slack. The platform's do-not-use list, which bars the HB cells with
the other low-drive cells, is unchanged for every tool: the delay step
places them by name, and the repair that follows cannot use them.

Tie cells of one kind are shared, up to 24 loads within 30 um of the kept
cell. Tie cells at SRAM pins and in the wrappers' fan-in are left alone.

The power step moves LVT and SLVT cells to RVT where every output has
150 ps of setup slack at SS, and puts back any changed cell on a path under
a mode's setup target or 10 ps of hold. Hold buffers, delay cells, the
clock network, and the wrappers' registers and their fan-in are left out
(P1, P3). No cell is sized down.

After routing and extraction, hold repair may buffer only the nets that
the stage rerouted, with every other cell and net held.

The shift-mode D check
----------------------

In shift, ``scan_en`` holds the SE pin of all 15,440 SDFH flops at 1 (the
stage traced the ``scan_en`` net through its buffers and inverter pairs:
every SE pin is on it, with even polarity, and no flop off the chains is
an SDFH). The kit's SDFH view keeps an unconditional hold check on D beside
the two under ``!SE``, which the case analysis turns off. The constraint
that was tried dropped that one check, ``set_false_path -hold -to`` the D
pins of those flops, read after the shift constraints. It dropped 15,440
hold checks of one type (D, hold, shift only) and left the setup check on D
and every other check in place.

The stage with it (development run 2, at ``d9da476``) removed 3,422 hold
buffers in five rounds, 495 buffers of delay chains and 681 tie cells, and
added 272 repair buffers: 84,906 cells and 12,021.9 um2 of cell area,
with every scene's setup as at the start or better and hold at FF in shift
+11.0 ps.

Sign-off's constraint checks then judged the same constraints on the 1.1
layout (``signoff run --only sdc,constrained,exceptions``)::

  FAIL  constrained  25 of 26 items passed, 1989 s
        fail port_hold: 1336 ports are timed against a clock for setup, with hold cut
        (give an asynchronous one a set_max_delay): cfg_addr[0], cfg_addr[10], ... and 1331 more
  PASS  exceptions   3 of 3 items passed, 1989 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle
        paths, or false paths inside one clock, at eco2/shift_scan_d.sdc:28
  PASS  sdc          35 of 35 items passed, 1990 s

The tester's input ports reach only D pins of scan flops in shift, so with
the check dropped they keep none. A clocked port must keep its hold check,
and so nothing is dropped: the stage copies the 1.1 constraints unchanged,
and the buffers that only that check needs stay. The timed scan shift test
(``make scan-shift-timed``) shows what the exemption rested on. On the 1.1
netlist, with every functional input changing 0 ps after each
``scan_clk`` edge at the port and the D checks left out of the SDF, every
chain shifted exactly at FF and SS. With the D checks kept, the same run
trips 131 setup and 69 hold checks on D at FF and fails.

Development runs
----------------

==========  ========  =======  ==========  =======  ======  ======  ========  ==========================
Run         Hold      Chain    Tie cells   Repair   Cells   Area    Markers   Result
            removed   buffers  removed     added            um2
                      removed
==========  ========  =======  ==========  =======  ======  ======  ========  ==========================
1, 1c7a7ef  2,891     -        541         225      86,025  -       0         with the shift exemption
2, d9da476  3,422     495      681         272      84,906  12,022  0         same, delay cells; judged
                                                                               by sign-off, exemption out
4           368       488      1,167       -        -       -       10        without it; shared ties at
                                                                               SRAM pins, router markers
5           368       1,471    158         108      87,343  -       0         delay cells changed 32
                                                                               cells in a wrapper's fan-in
6           367       1,460    158         114      87,361  -       0         func setup -86.5 ps at SS:
                                                                               delay cells on setup paths
7, b2c8ec3  367       1,039    158         105      87,773  12,219  0         kept; R38 signs it off
==========  ========  =======  ==========  =======  ======  ======  ========  ==========================

Run 4's ten markers were all on one net, a shared tie net at the wide
RAM's ``wmask_in`` pins, running beside the macro's pin edge on M4
(``Lef58SpacingEndOfLine`` and shorts with VDD). Run 6's delay cells sat on
hold chains that end on func-mode setup paths, where an HB4 at SS costs
much more than the buffers it replaced; the 80 ps setup rule came in with
run 7. Run 7's stage took 6 minutes (delay step 244 s).

Run 7's change record (``stage_changes.txt``), in part::

  cells at the start                 89232
  cells at the end                   87773
  removed: hold buffers                367
  removed: buffers of delay chains    1039
  hold buffers made delay cells       4237
  removed: tie cells                   158
  removed in all                      1564
  added: hold repair                   105
  1.1 cells moved                        0
  1.1 cells to RVT, in place          2557
  wrapper and clock cells             1086
  wrapper and clock cells changed        0
  nets routed                         7411
  router markers                         0

The stage's own worst slack by scene, ps (start is the 1.1 database with
its own extraction; the stage's timer reads setup about 5 ps under
sign-off's at SS)::

  scene         setup: start removal delay power  end   hold: start removal delay power  end
  slow_func            53.8   53.8   53.8  53.8   53.9        54.3   54.3   54.3  54.3   54.4
  slow_shift          329.6  329.6  329.6 329.6  330.1        40.1   40.1   41.7  41.7   41.6
  slow_capture         55.5   55.5   55.5  55.5   54.5        54.3   54.3   54.3  54.3   54.4
  fast_func           299.5  299.5  299.5 299.5  300.4        20.4   20.4   20.4  20.4   20.4
  fast_shift          394.7  394.7  394.7 394.7  394.9         9.8    9.8    9.8   9.8    9.7
  fast_capture        299.5  299.5  299.5 299.5  300.4        20.4   20.4   20.4  20.4   20.4

The power step changed no hold figure (P1). The stage's cells by
threshold voltage went from 5,196 LVT, 81,640 RVT and 2,396 SLVT to
3,684, 82,896 and 1,193 (1.4% SLVT).

What limits the size
--------------------

Without the shift exemption only 367 hold buffers can go. The tester holds
an input 0 ps after ``scan_clk`` at the reference register, and in shift
the port paths into the link, fabric and register-port registers need
their buffers: round 1 found 1,094 candidates, against 4,900 with the
exemption. The register-port buffers with about +240 ps at FF in func are
bound in shift, where the register port's inputs are tester ports too.
Most tie cells sit at SRAM pins or in a wrapper's fan-in (1,184 of the 1,355), which the stage
leaves alone after run 4. The delay cells save count only on chains of two
or more; on a single buffer of the same width they save nothing.

The targets of 85,000 placed cells (87,773) and 12,142 um2 of cell area
(12,218.8) are missed by run 7. They are open, with the three attempts:
the exemption (84,906 cells and 12,021.9 um2, refused by sign-off's port
hold rule), shared ties at SRAM pins (router markers), and run 7. Not
tried: sizing down, which P1 warns about, and delay cells placed in free
sites beside a chain rather than in a chain buffer's own place.

Grant loop
----------

``make eco2-grant-paths`` on run 7's layout and extraction, beside 1.1's
``make grant-paths`` in the same build::

  1.2 paths slow func grant: 347 endpoints, worst setup slack 116.6 ps at u_sched.deficit_ge3[17]$_SDFF_PP0_/D
  1.2 paths slow capture grant: 347 endpoints, worst setup slack 127.2 ps at u_sched.gnt_pools[2]$_SDFF_PP0_/D
  1.2 paths slow func bucket: 480 endpoints, worst setup slack 54.9 ps at u_quota.bucket[332]$_SDFFE_PP0P_/D
  1.2 paths slow func token_flags: 48 endpoints, worst setup slack 59.1 ps at u_quota.token_ge2[15]$_SDFF_PP0_/D
  1.1 paths slow func grant: 347 endpoints, worst setup slack 134.7 ps at u_sched.gnt_tag$_SDFF_PP0_/D
  1.1 paths slow func bucket: 480 endpoints, worst setup slack 56.2 ps at u_quota.bucket[294]$_SDFFE_PP0P_/D
  1.1 paths slow func token_flags: 48 endpoints, worst setup slack 63.1 ps at u_quota.token_ge2[2]$_SDFF_PP0_/D

The loop misses its target of 1.1's figure by 18 ps, and the bucket and
token flag paths lost 1 to 4 ps. The power step holds each mode's worst
setup, not the loop's own margin, and moved gates with 150 ps of slack on
paths that the loop shares. This is open; the next step is to keep the
loop's endpoints out of the power step, as 1.1's ECO kept its margin.

What was not checked here
-------------------------

The stage's timer reads one extraction for both corners, as sign-off does,
but its 10 ps margin is judged on the stage's own timing; sign-off's
figures are R38's. The delay cells' pin access was judged by the router
(no marker) and their drive by repair's and sign-off's electrical checks;
no separate trial block was made. The 1.1 configuration was not run on
the 1.1 layout that the 1.2 build made.
