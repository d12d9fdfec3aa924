R36: the base of release 1.2, measured on the 1.1 layout
========================================================

This is the base for release 1.2's area and power recovery. It was measured
on release 1.1's routed layout as it stands, before any change: cells by
the step that made them, the hold buffers by the path that they sit on,
cells by threshold voltage, cell area, and power on the TT workload by group
and by kind. Nothing in the layout was changed, and this record sets no
goals.

Cells come from the development build's layouts: the 1.0 stages in
``build/layout/`` and the 1.1 ECO's ``build/eco/layout/final.def``. That
DEF's sha256 (``9475c1f0...``) is the one that R33's ``report.json``
lists as its input, so the cell figures and R33's power figures describe
the same layout. Power comes from R33, the whole sign-off run of release
1.1 (``/var/cache/r33_build/signoff/bayberry_bwp_eco1/``, read only):
``power/instances.tsv`` and ``report.json``. Nothing of sign-off was run
again.

The runs used the working tree on commit ``1c7a7ef``, with this record's
changes to ``scripts/cell_budget.tcl`` and ``scripts/checks.mk`` and the
new ``scripts/power_groups.py``, at four threads. Outputs are in
``build/checks/base/`` (``/var/cache/dev_build/checks/base/``)::

  make --eval 'envdump: ; @export -p > /tmp/base_env.sh' envdump; source /tmp/base_env.sh
  make cell-budget HOLD_LIST=build/checks/base/hold_list_1.0.tsv > build/checks/base/cell_budget_1.0.txt
  make cell-budget-1.1 HOLD_LIST=build/checks/base/hold_list_1.1.tsv > build/checks/base/cell_budget_1.1.txt
  make vt-check VT_NETLIST=build/eco/layout/final.def > build/checks/base/vt_check_1.1_def.txt
  python3 scripts/power_groups.py /var/cache/r33_build/signoff/bayberry_bwp_eco1/power/instances.tsv \
    /var/cache/r33_build/signoff/bayberry_bwp_eco1/report.json > build/checks/base/power_groups_1.1.txt

``make cell-budget-1.1`` took 32 s; the 1.1 ECO's DEF took 7.5 s of that.

The cell budget on a layout with ECO stages
-------------------------------------------

``scripts/cell_budget.tcl`` reads every stage DEF of one layout folder. It
now also takes ECO stages made on top of that folder's final stage:

- ``STAGE_DEFS="NAME=PATH ..."``: DEFs read in order after the folder's
  eight stages.
- ``STAGE_LOGS="NAME=PATH ..."``: their logs, read for hold repair.
- ``BUDGET_DETAIL=1``: adds the hold buffers in R15's path groups, and the
  last stage's cells by threshold voltage and area.

``make cell-budget`` passes these make variables on to the script. ``make
cell-budget-1.1`` is ``make cell-budget CHECK_LAYOUT=build/layout
STAGE_DEFS=eco1=build/eco/layout/final.def
STAGE_LOGS=eco1=build/eco/layout/eco1.log BUDGET_DETAIL=1``.

The ECO stage's new cells are sorted by the names that ``eco/eco.tcl``
gives them:

- cone gates: ``eco1_<n>`` and ``eco1_inv_<n>``
- registers: keep the patched netlist's names
- tie cells: ``TIE*``
- reset bypass cells: ``eco1_u_rst_*_u_bypass_ao``
- the patch's own buffers: ``eco1_*_buf<n>``
- repair buffers: ``load_slew*``, ``hold*`` and ``rebuffer*``

A name the stage before did not hold counts as new, even if an earlier
stage had a cell of that name (none did). A cell of no known cause still
fails the run. For every ECO stage the script prints what it added and what
it removed against the stage before, and fails if these do not add up to
the stage's cells. Without these variables the script behaves as before.
On the 1.0 layout, the output of ``make cell-budget`` matched the unchanged
script's output line for line, apart from the read times. The output of the
unchanged script is ``cell_budget_1.0_orig.txt``, and the hold lists
(``HOLD_LIST``) are byte-identical.

A missing stage DEF still fails the run before anything is read. This was
tried on a missing ECO DEF and on a folder of links to ``build/layout``
without ``cts.def``. The folder was tried both as the 1.0 layout and as
``ECO_BASE_LAYOUT`` under ``cell-budget-1.1``:

- ``STAGE_DEFS=eco1=build/eco/layout/no_such.def``: ``FAIL:
  build/eco/layout/no_such.def is missing``
- without ``cts.def``, both ways: ``FAIL: .../no_cts/layout/cts.def is
  missing``

An entry without a name fails too: ``FAIL: STAGE_DEFS:
"build/eco/layout/final.def" is not NAME=PATH``. Make ended with status 2
each time (``fail_*.txt``).

Breakdown
---------

Synthesis (1.0) reports 68,622 cells, the 24 SRAM macros included. The 1.1
layout has 89,232 cells without macros, taps and fill, so it adds 20,634
to synthesis (1.0: 86,481 and 17,883). Not counted in either figure: 3,535
taps and end caps, and 380,452 fill cells (1.0: 389,841).

==========================================  ========  ========  =============================
Cause                                       1.0       1.1       Stage
==========================================  ========  ========  =============================
hold buffers                                7,318     7,326     clock tree 4,719, global
                                                                route 1,165, ECO 1,434, 1.1
                                                                ECO 8
1.1 ECO: cone gates of the patched netlist  0         6,362     1.1 ECO
repair in timing-driven global placement    5,036     5,033     placement
port buffers                                2,633     2,633     placement
tie cells, one per pin                      1,363     1,363     placement
buffers behind tie cells at macro pins      128       128       placement
setup repair                                746       744       placement 442, clock tree
                                                                207, global route 95
clock tree buffers                          717       717       clock tree
SRAM clock pin buffers                      44        44        clock tree
slew and capacitance repair                 47        96        placement 47, 1.1 ECO 49
logic rebuilt by setup repair               8         8         placement
1.1 ECO: reset bypass cells                 0         5         1.1 ECO
1.1 ECO: registers of the patched netlist   0         4         1.1 ECO
1.1 ECO: buffers of the patch               0         2         1.1 ECO
scan output gates, less the drivers they    0         0         placement
replaced
synthesis cells removed by repair           -157      -157      1.0 stages
synthesis cells removed by the 1.1 ECO      0         -3,674    1.1 ECO
sum                                         17,883    20,634
==========================================  ========  ========  =============================

Against the 1.0 final stage, the 1.1 ECO added 6,430 cells and removed
3,679. The removed cells were 3,674 synthesis cells, 3 repair buffers of
timing-driven global placement and 2 setup repair buffers of placement. No
new cell reused a removed cell's name. This agrees with
``eco_changes.txt``:

- cone gates 6,362; new registers 4; tie cells 0; reset bypass cells 5
- repair buffers 59 = 49 slew repair + 8 hold + 2 patch buffers
- removed 1.0 cells 3,679

``eco.tcl`` counts the two patch buffers as repair buffers because their
master is a ``BUF``. They are ``eco1_u_occ_core_mode_buf21711`` and
``eco1_u_occ_link_mode_buf21712``, the ``scan_mode`` buffers at the mode
synchronizers' inputs, and the budget keeps them apart by name. The clock
tree is unchanged: 761 buffers, split by clock as in R15.

Hold buffers by path
--------------------

These are R15's groups, now made by the script (``BUDGET_DETAIL=1``; the
rules are in ``hold_group``). Its rows for the 1.0 stages reproduce R15's
table exactly, and the 1.1 ECO left every 1.0 hold buffer in place and in
its group. Of the 1.1 layout's 7,326:

=============================================  =====  ======  =====  =====  =====
Path                                           Clock  Global  ECO    1.1    Total
                                               tree   route          ECO
=============================================  =====  ======  =====  =====  =====
link input ports to link registers             1,214  71      579    0      1,864
fabric input ports to core registers           1,274  137     483    0      1,894
register-port inputs to cfg registers          640    249     0      0      889
scan and reset inputs                          53     18      60     1      132
link registers to FIFO macros                  1,086  187     20     0      1,293
core registers to macros                       142    14      40     0      196
core registers to output ports                 245    416     12     0      673
scan chains, register to scan input            64     73      240    7      384
other                                          1      0       0      0      1
total                                          4,719  1,165   1,434  8      7,326
=============================================  =====  ======  =====  =====  =====

The 1.1 ECO's 8 buffers:

- 7 on core scan chains, at the ``SI`` pins of ``u_regs`` and ``u_quota``
  flops.
- 1 from the reset port to ``u_rst_core.released``'s ``RESETN``.

Its log reports 3 endpoints below the margin and 8 buffers inserted.
Chains of hold buffers are as in 1.0, with 8 more single buffers (1,904).
The hold buffer cells are 4,545 BUFx2, 2,777 BUFx4 and 4 BUFx3, all RVT.

Threshold voltage and area
--------------------------

These are the 1.1 layout's cells without taps, fill, decaps and macros, by
the ending of the master (``_L``, ``_R``, ``_SL``). Area is the cells' LEF
area.

=============================================  =====  ======  =====  ======  =========
Cause                                          LVT    RVT     SLVT   Cells   Area um2
=============================================  =====  ======  =====  ======  =========
synthesis cells                                1,841  61,258  1,620  64,719  10,224.60
1.1 ECO: cone gates                            869    5,222   271    6,362   671.13
hold buffers, clock tree stage                 0      4,719   0      4,719   418.81
hold buffers, global route stage               0      1,165   0      1,165   89.59
hold buffers, ECO stage                        0      1,434   0      1,434   106.11
1.1 ECO: hold buffers                          0      8       0      8       0.58
repair in timing-driven global placement       163    4,504   366    5,033   373.61
port buffers                                   12     2,612   9      2,633   200.74
clock tree buffers                             717    0       0      717     136.88
tie cells, one per pin                         1,363  0       0      1,363   59.62
setup repair (three stages)                    50     577     117    744     64.83
buffers behind tie cells                       128    0       0      128     22.39
1.1 ECO: slew repair                           0      47      2      49      5.44
scan output gates                              4      39      5      48      5.25
SRAM clock pin buffers                         44     0       0      44      4.49
slew and capacitance repair                    1      45      1      47      3.73
1.1 ECO: registers, bypass, patch buffers      3      7       1      11      1.88
logic rebuilt by setup repair                  1      3       4      8       0.87
total                                          5,196  81,640  2,396  89,232  12,390.58
share of the cells                             5.8%   91.5%   2.7%
=============================================  =====  ======  =====  ======  =========

The script's output has one row for each cause; some are merged here, and
the rows are rounded (they add up to 12,390.55). The
counts by threshold voltage match ``make vt-check`` on the same DEF
(``cells 89232: LVT 5196 (5.8%), RVT 81640 (91.5%), SLVT 2396 (2.7%)``).
The cell area matches R33's ``cell_area_um2`` (12,390.58).

Not counted above:

- the 24 macros: 6,275.47 um2
- taps and end caps: 103.08 um2
- fill: 10,747.79 um2

Cells, macros and taps cover 18,769.13 um2 of the 32,501 um2 core. That is
R33's utilization of 57.75%. The hold buffers take 615.09 um2 (5.0% of the
cell area).

Power on the TT workload
------------------------

``scripts/power_groups.py`` sorts the lines of ``instances.tsv`` by name and
master:

- macros: ``fakeram*``, ``fakeregfile*``
- clock network: ``clkbuf_*``, ``macro_clock_*``, ``ICG*``, and the clock
  muxes' AO cells ``u_cfg_clk_mux.u_ao`` and ``u_occ_*.u_mux.u_ao``
- registers: ``DFF*``, ``SDF*``, ``ASYNC*`` and latches
- other logic: everything else

The macro Liberty views have no internal power. So the table's lines for
the macros hold only the switching power of the nets that they drive.
Sign-off adds the specification's figure for each macro. The script takes
that as ``macro_power_mw`` less the macros' lines, which gives 62.0 mW:
2.5 mW for each of the 20 register files and 3.0 mW for each of the 4
RAMs (``[power.macro_mw]`` in ``signoff/bayberry_bwp.limits.toml``).

Power, mW, R33 (mode func, corner TT, workload ``test=workload``):

===========================  ======  ========  =========  =======  =========  ========  =====
Group                        Cells   Internal  Switching  Leakage  Macro      Total     Share
                                                                   figures
===========================  ======  ========  =========  =======  =========  ========  =====
macros                       24      0.0000    2.1552     0.0000   62.0000    64.1552   63.5%
clock network                766     2.7166    5.8163     0.0021   -          8.5350    8.5%
registers                    15,472  17.8780   0.8182     0.0043   -          18.7004   18.5%
other logic                  72,994  2.5751    6.9778     0.0348   -          9.5878    9.5%
other logic: hold buffers    7,326   0.8662    0.8255     0.0009   -          1.6926    1.7%
other logic: port buffers    2,633   0.3104    0.5231     0.0005   -          0.8339    0.8%
other logic: tie cells       1,365   0.0000    0.0000     0.0000   -          0.0000    0.0%
other logic: the rest        61,670  1.3985    5.6292     0.0335   -          7.0612    7.0%
total                        89,256  23.1697   15.7675    0.0412   62.0000    100.9784  100%
===========================  ======  ========  =========  =======  =========  ========  =====

The 383,987 taps, end caps and fill draw nothing. The kinds equal the
report's figures: internal 23.170, switching 15.768, leakage 0.041, total
100.978 mW. The script groups tie cells by master, so its 1,365 include two
tie cells from synthesis (``_121981_``, ``_121982_``) beside the budget's
1,363 from placement. Its hold and port buffers are the budget's 7,326 and
2,633.

The clock network comes to 8.5350 mW, the same as the report's
``clock_power_mw`` (8.534986678 mW, difference below 1e-12 mW).
Registers equal ``sequential_power_mw``, other logic equals
``combinational_power_mw``, and macros equal ``macro_power_mw``. They
match because sign-off's clock group (``power/clocks.log``, ``GROUP
clock``) is every cell with a clock on an output in mode func. Those are
the same 766 cells, name for name: 717 tree buffers, 44 macro clock pin
buffers, the two OCC clock gates and the three clock mux AO cells. Excluded
from both:

- the muxes' select inverters
- the tie cell at the link clock gate (``u_occ_link.u_gate.u_icg_9832``)
- the OCC control flops
- the six ``CKINVDC`` cells, which are setup rebuffers on data nets

A net's switching power counts at its driver. So the clock network's 5.82
mW of switching includes the clock wires and the registers' clock pins,
while the registers' own internal power (17.88 mW, clock pin included)
stays under registers. Sign-off counts them the same way.

The script fails on a line that it cannot read, a missing column, an
unknown cell, a count of cells other than the report's ``placed_cells``,
or a column sum other than the report's figure of that kind. It was tried
on four bad copies in ``build/checks/base/power_cases/``, and each exited
with status 1:

- cut mid-line (``head -c 20000000``): ``FAIL: ... line 389024: 5 fields,
  no line end, not 6``
- last line dropped (``head -n -1``): ``FAIL: the table holds 89,231 cells
  without macros, taps and fill, not the report's 89,232``
- cut at 400,000 lines: ``FAIL: the table holds 16,012 cells ...``
- ``total_w`` column removed (``cut -f1-5``): ``FAIL: ...: no column
  total_w in the header``

Two lines of the table have an internal power a hair below zero (-2.5e-16
W), which Liberty allows. The check accepts that for internal power only.
