R16: the block accepted from its views
======================================

``make accept`` on R15's layout at commit ``c6dac34`` (40 s), and again as
the last step of R16's ``make signoff``. A small top,
``tests/accept/accept_top.v``, instantiates ``bayberry_bwp``, and a plain
OpenROAD session reads the block's LEF and Liberty from ``build/handoff``
with the kit, places it at (20, 20) um in a 354.82 by 146.11 um die, and
times the top at SS and then, in a session of its own, at FF. KLayout then
compares the abstract with the GDS.

What it checks
--------------

* 2,674 signal ports in the abstract, 2,674 in the timing model and 2,674
  in the netlist, with equal names.
* Every pin of the three pin tables (1,158 link, 1,332 fabric, 184 north)
  at the table's edge, layer and position in the abstract, with the link
  pins on the west half of the south edge, the fabric pins on the east
  half, and the register, scan and test pins on the north edge, each group
  in its table's order.
* The abstract against the GDS: the outline, every signal pin shape, the
  supply pins and the metal layers.
* The models' interface slack for each bus against the flat block's, at SS
  and FF, within 5 ps on every port. The flat figures are those of ``make
  handoff``'s sessions on the routed netlist and its parasitics, without
  the common-path credit that a model cannot carry (reported beside them).

Result on R15
-------------

Every check passed at both corners, and the abstract agrees with the GDS.
The largest difference between model and flat block, in ps:

========  =========  =====  ==========  ============  =====  ============
Bus       Direction  Ports  SS          at            FF     at
========  =========  =====  ==========  ============  =====  ============
link      input      578    2.0 (hold)  rx_data 297   1.2    rx_data 297
link      output     578    0.7 (hold)  tx_data 407   0.5    tx_data 571
fabric    input      710    2.6 (hold)  wdata 73      2.1    wdata 73
fabric    output     620    0.7 (hold)  rsp_data 1    0.5    rsp_data 25
register  input      50     0.9 (hold)  cfg_req       0.6    cfg_req
register  output     33     0.4 (hold)  cfg_rdata 25  0.3    cfg_rdata 31
========  =========  =====  ==========  ============  =====  ============

The 5 ps tolerance covers the driver's load, the interpolation of the
model's tables and rounding; the differences that matter are larger (a
missing derate moves an output by 17 to 30 ps, the common-path credit by up
to 32 ps). The tolerance was set after the differences on R12 had been
seen.

Bad inputs
----------

``make accept-cases`` builds five bad sets of views and must see each one
fail with its message. All five were caught on R15:

================  ==================================================================
Case              Message
================  ==================================================================
moved_pin         lnk_rx_data[100] lies at 30.745 um in the abstract and at 29.745
                  um in the link table
wrong_edge        cfg_ack of the north table lies on the south edge, not on the
                  north edge
changed_outline   outline is 314.82 by 106.11 um at (0.0, 0.0) in the GDS and
                  314.82 by 110.11 um in the abstract
missing_pin       port scan_out[47] of the timing model is missing from the abstract
slow_arc          fabric inputs: the model's slack differs from the flat block's by
                  -20.7 ps at fab_wdata[73] setup, more than 5.0 ps
================  ==================================================================

Not checked here: shift and capture, which the models do not carry and the
chip times flat; the exceptions that the models leave out; supply shapes
net by net (only one shape a layer carries a label).
