Integration notes
=================

BAYBERRY-BWP is delivered as one hardened block, ``bayberry_bwp``, of 315.414
by 106.650 um. Its signals route on M1 to M7, and its supplies are straps on
M8 and M9. The block talks to the CXL controller and the fabric bridge across
its south edge and to the register and test logic of the chip across its
north edge. This note gives the chip what it needs to place, power, clock,
test and time the block. Ports and registers are described in BAYBERRY-BWP
interface, and the sizes behind the floorplan in BAYBERRY-BWP specification
(Floorplan).

The block delivered is release 1.3, laid out from its RTL by ``make final``
into ``build/layout``. The floorplan sizes the core, 313.3 by 104.5 um, from
the synthesized area. The pin groups, edges, layers and pin order are those
of every earlier release, and the pin positions follow the outline. The
constraints of every mode are unchanged. The committed views in
``handoff/`` are those of the R44 layout. Figures marked R45 come from the
whole sign-off of that layout and from the project's own checks and the
acceptance run that followed it in the same make. A figure from an older
run names its release and run.

Views
-----

``make handoff`` builds the views from the layout in ``build/layout`` into
``build/handoff``. Every timing session in it loads one corner only.
``make handoff-views`` copies the small text views into ``handoff/`` for
the repository, and the sign-off run compares those copies with a fresh
build: the 15 committed views equal the ones that R45 built (sign-off's
rebuilt check, 15 of 15).

==================================  ==========  ==================================================
File                                Committed   Contents
==================================  ==========  ==================================================
``bayberry_bwp.gds``                no          the layout with the kit's cells merged in; the
                                                SRAM macros are black boxes, as the kit gives them
``bayberry_bwp.v``                  no          routed netlist with the scan chains and buffers
``bayberry_bwp.spef``               no          parasitics of the routed wires, one set for every
                                                corner, as the layout flow extracts them
``bayberry_bwp.lef``                yes         abstract: outline, pins and obstructions
``bayberry_bwp_SS.lib``             yes         timing model of the functional mode, SS corner
``bayberry_bwp_FF.lib``             yes         timing model of the functional mode, FF corner
``bayberry_bwp_MODE_CORNER.sdc``    yes         the constraints of func, shift and capture at SS
                                                and FF, resolved into plain SDC
``bayberry_bwp_pins_link.txt``      yes         link pin order, west to east
``bayberry_bwp_pins_fabric.txt``    yes         fabric pin order, west to east
``bayberry_bwp_pins_north.txt``     yes         north edge pins, west to east
``bayberry_bwp_scan_chains.txt``    yes         each chain's ports, domain, length and polarity
``bayberry_bwp_scan_order.tsv``     no          every chain's flops from ``scan_in`` to
                                                ``scan_out``, with each flop's polarity
``bayberry_bwp_timing_CORNER.txt``  yes         flat timing of each mode: clock arrivals, worst
                                                paths by clock pair, and each bus against its
                                                budget
==================================  ==========  ==================================================

``build/handoff/timing`` also holds the full reports of the worst paths for
each clock pair, and each port's slack, for every mode and corner.

Outline, pins and keep-outs
---------------------------

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the chip routes nothing across the block and places nothing inside it. The
block has its own port buffers and its port registers in a strip about
12 um deep along the south edge, so the chip needs no halo there and its
neighbors can abut.

=================  ======  =======  ====================  =====================================
Pin group          Edge    Layers   Pins                  Order
=================  ======  =======  ====================  =====================================
link               south   M5, M3   1,158, west half      as the CXL controller presents them
fabric             south   M5, M3   1,332, east half      as the fabric bridge presents them
register, scan,    north   M5       184                   by position
``cfg_clk``,
``scan_clk``,
``rst_cfg_n``
=================  ======  =======  ====================  =====================================

The link group holds ``link_clk`` and ``rst_link_n`` in the middle of the
west half, beside OCC B, and the fabric group starts with ``core_clk`` and
``rst_core_n`` at the west end of the east half, beside OCC A. In the link
order each transmit bit is followed by the receive bit of the same index.
In the fabric order each byte of write data is followed by the same byte of
response data, and the headers and ready bits take the east end. The pin
tables give each pin's port, bit, edge, layer and the x position of its
center in um from the block's origin, one row a pin, in the order in which
the neighbor abuts. For example::

   port bit edge layer position_um
   lnk_tx_data 0 south M5 3.132
   lnk_rx_data 0 south M3 3.285

Power
-----

The supply pins are the block's M8 and M9 straps, 1.6 um wide every 21.6 um
for each of VDD and VSS, with M9 running north to south and M8 east to west.
The chip joins them at these pin shapes across the whole block. With every
M9 strap as a supply, the block's own static drop is 2.13% on VDD and 2.12%
on VSS at 99.81 mW in the functional workload at TT (R45), against 3% per
rail. The drops of the two levels add, so the chip's grid may drop at most
0.87% on VDD and 0.88% on VSS up to the block's M9 straps.

Clocks
------

The block expects ``core_clk`` at 1.111 ns, ``link_clk`` at 1.0 ns,
``cfg_clk`` at 5.0 ns and ``scan_clk`` at 10.0 ns, unrelated to each other.
In capture the two fast clocks are generated at the OCC outputs
(``core_clk_occ`` and ``link_clk_occ``). Insertion delay counts from the
clock pin to every flop and macro, OCC included, and skew is taken within
each fast domain. The latest sink of either domain is a FIFO macro's clock
pin. Func and capture give the same figures.

=======  ======  ================  ==========  ===========
Corner   Domain  Sinks             Insertion   Skew
=======  ======  ================  ==========  ===========
SS       core    13,589            300.7 ps    48.8 ps
SS       link    1,874             243.3 ps    39.7 ps
TT       core    13,589            223.4 ps    36.2 ps
TT       link    1,874             180.9 ps    35.3 ps
FF       core    13,589            181.8 ps    31.9 ps
FF       link    1,874             147.2 ps    32.5 ps
=======  ======  ================  ==========  ===========

The figures are those of R45's clock check, on sign-off's parasitics of
each corner, against the specification's 350 ps and 80 ps.

The port budgets count from the mean clock arrival of the block's registers,
so the chip balances its own trees to that arrival. The hand-off timing
views give it for every clock, mode and corner, early and late, together
with the register that the resolved constraints use as the reference.
These arrivals count from the clock edge at the pin and include the delay
of the constraints' driving cell (a BUFx4 of about 8 ps at SS).

==============  ======  ============================  ==============================
Clock           Corner  Mean arrival, early / late    Latest sink
==============  ======  ============================  ==============================
``core_clk``    SS      221.5 / 263.1 ps              292.4 ps
``core_clk``    FF      136.1 / 159.2 ps              174.1 ps
``link_clk``    SS      175.1 / 208.6 ps              244.6 ps
``link_clk``    FF      101.5 / 118.9 ps              147.5 ps
``cfg_clk``     SS      84.2 / 101.4 ps               102.4 ps
``cfg_clk``     FF      49.2 / 58.1 ps                58.6 ps
``scan_clk``    SS      259.9 / 306.4 ps (shift)      346.1 ps (shift)
``scan_clk``    FF      160.9 / 187.3 ps (shift)      210.7 ps (shift)
==============  ======  ============================  ==============================

All figures in this table are hand-off figures of R45 in func mode, except
``scan_clk``, whose tree serves every flop only in shift. Capture gives the
functional figures of the fast clocks at the OCC outputs to within 0.1 ps.

Test
----

In functional use ``scan_mode`` and ``scan_en`` are held low. The tester
runs the test as follows (BAYBERRY-BWP specification, Clocks and test):

#. ``scan_mode`` rises before the first shift and stays high through the
   test. It may rise and fall while both fast clocks run: each OCC takes
   it through a two-flop synchronizer on its own fast clock, so the clock
   gate's enable changes only on a fast clock edge. The synchronized mode
   follows within three fast cycles, well inside the ``scan_clk`` period
   that the next step leaves.
#. With ``scan_en`` high, every flop of the chains shifts on ``scan_clk``,
   which both OCCs pass to their domains.
#. ``scan_en`` changes only in a ``scan_clk`` period with no pulse, and that
   period is followed by another with no pulse.
#. After the last shift ``scan_en`` falls, and the trigger, one ``scan_clk``
   pulse, comes at least one full period later. Each OCC then passes exactly
   two pulses of its fast clock, one to launch and one to capture. The cfg
   domain captures on that ``scan_clk`` pulse.
#. ``scan_en`` rises at least one full period after the trigger, and the
   first shift edge of the unload comes at least one full period after that.
#. At test exit ``scan_en`` falls first, and ``scan_mode`` falls at least one
   full period later; the fast clocks may run.

There are 48 chains, each inside one clock domain, from ``scan_in[N]`` to
``scan_out[N]``. They hold 15,479 flops (R45's scan check). The OCC
control flops and the reset synchronizers are not on the chains.

========  ==============================  ======  ===============
Domain    Ports                           Chains  Length
========  ==============================  ======  ===============
core      ``scan_in[40:0]``               41      330 or 331
link      ``scan_in[46:41]``              6       307
cfg       ``scan_in[47]``                 1       88
========  ==============================  ======  ===============

The kit's scan flop has an inverting output only, so the data that leaves a
chain is inverted once for each flop it has passed. The chain list gives for
every chain whether ``scan_out`` carries the ``scan_in`` value inverted
(25 chains do), and the scan order file gives each flop's polarity. Each
``scan_out`` is the chain's end ANDed with ``scan_en``, so it is low outside
shift.

The tester drives and samples the scan and functional ports against
``scan_clk`` at 100 MHz. Inputs may change at the block's mean ``scan_clk``
arrival and must be stable from 5 ns before the next one (a hold budget of
0 ns). Outputs are valid from 5 ns after each arrival until the next. In
shift and capture the resets are driven by the tester straight to their
domains, because ``scan_mode`` bypasses the reset synchronizers. They are
held inactive around the capture pulses. With the resets inactive, test
entry and test exit leave every domain reset inactive. After a reset input
has been pulsed low in test mode, all three resets must be asserted again,
with the clocks running, before functional use.

Resets
------

Each reset is asynchronous and active low, and must be held low for at
least 8 cycles of every clock that it reaches (BAYBERRY-BWP interface,
Resets). The clocks must run while a reset is asserted, so that each
synchronizer releases its domain two cycles after the input rises and the
copies that cross into the other fast domain assert. The effect of each reset
alone is defined, so the chip may release them in any order. At power-up the
chip should assert all three together. Software then programs the registers
through the register port, which answers once both ``rst_cfg_n`` and
``rst_core_n`` are released, and writes ``CTRL.ENABLE`` last. Grants begin
once any link reset sweep has ended and ``QUIET_CYCLES`` core cycles have
passed after that write, or after the CXL controller has taken the message
that ``lnk_tx`` was offering at a core reset if that is later, so the quiet
time needs to cover the controller's completion timeout only from that
transfer. A sweep follows power-up when ``rst_link_n`` is still low as the
core leaves reset, and ends about 1,030 core cycles after the core reset ends.
If the link is still in reset at the write, the quiet time counts from the end
of that reset.

Constraints
-----------

The constraints of each mode are resolved into plain SDC, one file a mode
and corner, that needs nothing but the netlist and the kit's Liberty. Each
was read without a warning in a plain OpenROAD session with only the kit,
the netlist and the file, and written again with every command intact
(``make handoff``, in R45). The port delays count from a reference
register, the one nearest the mean arrival at that corner, which is why the
SS and FF files differ. They differ in nothing else.

=========  ============================================================================
Mode       What the constraints hold
=========  ============================================================================
func       ``scan_mode`` and ``scan_en`` are held at 0, and all four clocks are
           defined on their ports. The link ports have 400 ps in and out against
           ``link_clk`` with 40 ps of input hold, the fabric ports 500 ps against
           ``core_clk`` with 40 ps of hold, and the register port 2.5 ns against
           ``cfg_clk``. The resets are bounded to 1 ns. The scan input arc of every
           scan flop is disabled, because no flop samples it.
shift      ``scan_mode``, ``scan_en`` and both OCC selects are held at 1, so every
           flop runs on ``scan_clk``. Every port is a tester port with 5 ns against
           ``scan_clk``.
capture    ``scan_mode`` is held at 1, ``scan_en`` and both OCC selects at 0, and the
           resets at 1. The capture clocks are generated at the OCC outputs, and the
           link and fabric budgets are those of func against these clocks. The
           register port and the scan ports are timed against ``scan_clk``.
=========  ============================================================================

In every mode the crossings between unrelated clocks are bounded by
``set_max_delay -ignore_clock_latency`` of one period of the faster clock,
with their hold checks dropped, because each ends in a synchronizer or in a
word that a synchronized pointer or handshake qualifies. Every cell and net
is derated by 5% early and late, and the SRAM macros, which have a typical
view only, by 10%. The reasons for each exception are those of the block's
own constraints, which the resolved files do not repeat.

What the chip must do
---------------------

The views leave some of the work to the chip:

* Balance the chip's trees to the block's mean register arrival of each
  clock at each corner (table above), or change the budgets by the
  difference.
* Derate the timing model's delay arcs by the block's 5% (for example
  ``set_timing_derate -cell_delay -early 0.95`` and ``-late 1.05`` on
  ``[get_lib_cells */bayberry_bwp]``). The models' clock-to-output delays
  are written without the block's on-chip variation, while their setup and
  hold values include it. Without the derate an output at SS read 30 ps
  better than the flat block (``fab_io_ready[10]``), and 17 ps better on
  hold at ``lnk_tx_data[549]`` (release 1.0, hand-off of the R12 layout).
* Bound the resets itself. The block bounds each reset from its port to its
  synchronizer by a 1 ns maximum delay, which the models turn into setup
  arcs against ``core_clk`` and ``link_clk``. A chip that drives a reset
  without a clock must give it a bound of its own.
* Time shift and capture flat, with the netlist, the SPEF and the resolved
  constraints. The models are of the functional mode only, and they leave
  out path exceptions with ``-through`` or ``-to``, which are the
  crossings. The scan ports have no arcs in the models.
* In a flat run in OpenROAD or OpenSTA, read the kit's sequential Liberty in
  a run-time copy whose clock gate cells have no ``when`` condition on their
  clock arc. With the kit's file as it is, a clock gate whose enable is held
  at 1 passes no rising edge, so the registers behind both OCCs go untimed
  and the worst ``core_clk`` path reported is an OCC flop ahead of the gate.
* Keep the outputs' common-path pessimism in mind. The flat block credits
  the clock path that an output register shares with the reference
  register, and the model cannot. At the chip the model reads outputs up to
  32.8 ps worse than the flat block at SS and 17.4 ps worse at FF (R45's
  acceptance run, on link output hold), so flat timing of the chip recovers
  that.

Acceptance run
--------------

``make accept`` places the block from its views alone in a small top
(``tests/accept/accept_top.v``), in a die 20 um larger on every side, and
reads it with the ASAP7 kit in OpenROAD, once at SS and once at FF. It
checks that:

* the abstract's ports, the timing model's ports and the netlist's ports
  are the same, with the same directions;
* every pin of the three pin tables lies in the abstract on its edge and
  layer at its position, in the table's order, the link pins in the west
  half and the fabric pins in the east half of the south edge, and the
  register and scan ports on the north edge;
* the abstract's outline, every pin shape (supplies included) and the
  metal layers that it obstructs agree with the GDS, read with KLayout's
  Python module;
* each port's setup and hold slack from the timing model agrees with the
  flat block's, for the link, fabric and register port buses, within 5 ps.

The top takes the clocks, drivers, loads and port delays of the resolved
func constraints, with each port delay moved by the reference register's
arrival, and derates the model's delay arcs as above. It is compared with
the flat block without the common-path credit, which the model cannot give,
and the credit is reported beside it.

The tolerance of 5 ps covers what the model cannot reproduce exactly: the
driving cell sees the model's lumped pin capacitance instead of the
extracted port net, the model's tables are interpolated between their
sample points, and the reference arrivals are rounded to 0.1 ps. These
differences depend on slews and loads, not on the layout's paths. The
largest in R45 is 2.3 ps (below), so 5 ps leaves room for a re-routed block
while an error that matters at the chip, such as the missing derate (17 to
30 ps in release 1.0's R12 hand-off) or the common-path credit (up to
33 ps), fails the check.

==================  ===========  ===========  ===========  ===========
Bus                 SS setup     SS hold      FF setup     FF hold
==================  ===========  ===========  ===========  ===========
link inputs         88.9         87.0         315.6        53.8
link outputs        243.5        103.6        422.6        44.1
fabric inputs       109.2        90.0         335.7        54.2
fabric outputs      194.1        93.3         385.8        15.3
register inputs     1,602.2      440.0        2,007.1      220.0
register outputs    2,130.9      111.0        2,249.4      48.4
largest difference  2.3 ps       (inputs)     1.6 ps       (fabric)
==================  ===========  ===========  ===========  ===========

The table gives the flat block's worst slack in ps without the common-path
credit (R45's acceptance run, inside its make), which passed every check at
SS and FF. The model's figure for each bus is within 1.0 ps of the flat
one at SS and 0.4 ps at FF, and the last row is the largest difference on
any one port (SS: a link and a fabric input, on hold). ``make
accept-cases`` makes five bad views in ``tests/cases/accept``: a link pin
moved by 1 um, the register port's acknowledge moved to the south edge, the
outline 4 um taller, a scan output left out of the abstract, and 20 ps more
setup on one fabric input in the SS model. The acceptance run failed on each
with the message that the cases list gives, on R44's views after R45.

Known limits
------------

* The block is signed off by the release run R46 (SIGNOFF PASS, 30
  checks), which runs every check of the whole sign-off. In R45 the
  synthesized netlist failed its twelve gate-level runs from one random
  power-up state, where the bench's link model took two words before the
  link reset was first released; the bench was mended, and in R46 both
  netlists passed all 24 runs.
* The worst hold slack at sign-off is +9.4 ps (R45), at FF in shift, from
  the input ``fab_io_hdr[11]``. In shift every input is a tester input with
  a hold budget of 0 ns, and the block meets it only through the hold
  buffers that its repair steps add. The ECO stage repairs hold to 10 ps in
  the layout's own timing, and left +10.0 ps on this layout (R44). The
  tester must hold its inputs past the block's mean ``scan_clk`` arrival by
  its own skew beyond that.
* The mode synchronizers have no reset and start unknown at power-up, so
  an OCC's gate may drop, but never clip, the first two fast clock edges
  after the clocks start. Each domain reset must therefore be held low for
  at least two fast cycles after its clocks start (2.2 ns at
  ``core_clk``, 2.0 ns at ``link_clk``), which the 8-cycle reset above
  covers when the clocks run from the start of it (BAYBERRY-BWP
  specification, Clocks and test).
* The request throughput is 57.601 GB/s against the 57.6 GB/s required
  (R45 bench). That is one request per core cycle with no margin, so any
  cycle that the chip takes from the fabric side is lost bandwidth.
* Coherent-write bandwidth per tenant is bounded by the match entry's
  lifetime. At a fabric data latency of 24 core cycles one tenant can send
  at most about 3.5 GB/s of CXL.cache writes, and twelve tenants together
  about 0.73 writes a cycle (BAYBERRY-BWP specification, Snoop responses).
  Full rate with writes needs CXL.io writes in the mix.
* The block has 86,669 cells without fill and tap cells (R45), far over
  the plan's 50,000.
* The DRC check judges a random draw of 71 of the die's 352 windows in each
  run (R45).
* Two mutants survive (R45): the core clock mux select in shift and the
  register port's capture condition. Each shows only under sequences that
  the test protocol or the register handshake rules out.
* The timing models leave out path exceptions with ``-through`` or ``-to``,
  give clock-to-output delays without on-chip variation, and cannot give
  the common-path credit on outputs (see above).
* The SPEF and every hand-off figure come from the layout flow's
  extraction, not from sign-off's, and the resolved constraints pick their
  reference registers on it. The layout tool counts the SRAM macros among
  the registers when it picks them, so a reference can be a macro's clock
  pin. In R45's hand-off every reference is a flop.
* The SRAM macros have typical views only, so their timing at SS and FF,
  and every figure that depends on it, is an estimate with a 10% derate.
