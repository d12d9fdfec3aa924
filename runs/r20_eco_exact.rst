R20: the release 1.1 ECO with exact gate reuse
==============================================

Runs of the ECO script on the routed 1.0 database (rebuilt by make from
the committed files, equal to R15's), with the patched netlist of 70,249
cells, at eight threads. The trials resumed the ECO from its saved
``wired`` step with a changed copy of the script, or ran ``make eco``
whole; the kept run is ``make eco TOOL_THREADS=8`` at ``e7c9513``. Slack is
the ECO's own report over SS and FF with its extracted parasitics, in ps;
the rerouted count is sign-off's (``signoff run --only frozen,goals``) where
a number is given, else a comparison of the DEF wiring, which gave 14,711
where sign-off gave 14,704.

======================  =====  =======  ======  ========  =====  =======  =====  ==========  ===================
trial                   gates  removed  routed  nets      setup  setup    hold   markers     outcome
                        added                   rerouted  func   capture  shift
======================  =====  =======  ======  ========  =====  =======  =====  ==========  ===================
R19 plan, dead kept     6,585  0        11,579  14,704    -84.4  -83.8    +10.9  0           setup missed
+ area per period       6,585  0        -       -         -84.0  -81.9    +10.6  0           no gain
+ high effort           6,585  0        7,657   -         -      -        -      1,324       route failed
+ faster Vt in place    6,585  0        -       14,202    +16.6  +17.6    +10.5  0           cone check failed
exact reuse, dead kept  8,154  0        11,117  -         -      -        -      707, 7,274  stopped
exact reuse (kept)      8,154  5,032    12,450  18,292    +49.7  +49.7    +10.1  0           make eco at e7c9513
======================  =====  =======  ======  ========  =====  =======  =====  ==========  ===================

1.0 before the ECO, same report: setup +55.6 (func and capture), hold +9.7
(shift, FF). Sign-off counted for the kept run cells_added 8,637,
cells_removed 5,032, cells_resized 0, cells_moved 0 and nets_rerouted
18,292; frozen passed all 6 items, with 5,032 listed exceptions, the
removed 1.0 gates.

What the trials decided
-----------------------

- Leaving the 1.0 gates that drive nothing in place, wired as they were,
  keeps their nets: sign-off then counted 14,704 rerouted nets, within the
  ECO's target of 15,000. But those gates stay loads on the 1.0 nets that
  the new cones read, and the 1.0 gates are held as they are, so setup
  missed by 84 ps on the bucket inputs. Allowing more area per period
  changed nothing; high effort and ``close_reachable`` reached -29.5 ps in
  repair and left 1,324 router markers.
- Giving the 1.0 gates on paths under 25 ps of setup a faster threshold
  voltage in place (the kit's flavours of a cell differ only in implant
  layers, so pins and wires stay) closed setup at +16.6 ps with 201 gates,
  without rerouting them. The script keeps this step; the kept run needed
  none.
- The same run's cone check failed on ``u_quota.bucket[13]/D`` inside the
  ECO run, and passed when run alone on the same netlist with the same seed
  (the cause of that difference was not traced). Other seeds decided it: on
  the R19-style netlist seeds 3, 5 to 9 and 11 to 14 found 1 to 10
  differing bucket inputs (queues 0 and 8), seeds 2, 4 and 10 none. On a fresh seed 1,900 of the 49,018 pairings of the random-value
  screen (``eco/signatures.py``) differed on one vector in 8,192. The R19
  pairing is therefore unsound, and R19's layout would have failed
  sign-off's equivalence. The ECO now reuses a 1.0 gate only where cell and
  inputs match the patched gate, which gives the same function, and the
  cone check compares on four seeds (2, 3, 5, 6); it fails the R19-style
  netlist on 10 of 518 inputs.
- Exact reuse with the dead 1.0 gates left in place did not route: the
  larger cones found little free room, the first route left 707 markers
  and the second 7,274 after taking out 12,396 wires. It was stopped.
- Exact reuse with the dead gates removed routes clean in one repair round
  and keeps setup 5.9 ps under 1.0's in func and capture. It is ``make
  eco``.

Open
----

- nets_rerouted misses the ECO's target: 18,292 against at most 15,000.
  The target was set before the first ECO run from the cone sizes; it
  stays as written, and the item stands in ``signoff/pending``. The sound
  cone copy is this large, and no trial that met the target was sound or
  met timing.
- The cone check is a random-vector screen on four seeds; the proof of the
  ECO's netlist against the patched RTL is sign-off's equiv and rtl checks.

Later: R21's sign-off found the slew of the ``scan_mode`` net over its
limit, and ``843ffcd`` adds a buffer at that net's driver for each mode
synchronizer. ``make eco`` with it gave 8,154 cone gates, 482 repair
buffers, 5,032 removed cells, 12,456 nets routed, 0 markers, setup +39.5 ps
(func) and +39.9 ps (capture), hold +9.9 ps (shift) by its own report; R22
signed that layout off.

Grant and bucket paths
----------------------

``make grant-paths`` on the 1.0 layout and on this run's kept layout, each
with its own extraction from the layout flow (not sign-off's), worst setup
slack at SS:

=========  ========  ===========  ===========
Mode       Group     1.0 ps       1.1 ps
=========  ========  ===========  ===========
func       grant     +144.5       +120.5
func       bucket    +10.1        +6.3
func       token     +183.6       +128.8
capture    grant     +126.0       +114.0
capture    bucket    +56.8        +55.7
capture    token     +113.4       +64.1
=========  ========  ===========  ===========

The grant loop stays at one core cycle and meets timing, but with 24 ps
less margin in func and 12 ps less in capture than 1.0; the specification
asks that the 1.0 margin be kept, which this does not do.

Later: the func rows of the table above are the reset pins' paths past
their synchronizers, not the grant loop, because the script freed the
reset bypass select in func. With that fixed (``73f3806``) func gives
capture's figures; R25's record has them for the current layout.
