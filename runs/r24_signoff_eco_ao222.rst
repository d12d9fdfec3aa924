R24: whole sign-off with the AO222 reset bypass, failed on crossings
====================================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a clean clone of
commit ``328880c`` with an empty build folder, started at 22:41. The
1.0 layout was rebuilt in 16 minutes, and the ECO gave exactly R23's
figures (8,186 cone gates, 521 repair buffers, 5,035 removed cells, setup
+49.7 ps and hold +10.0 ps by its own report), so the run repeats. The
sign-off run took 51 minutes.

Verdict::

  SIGNOFF FAIL bayberry_bwp_eco1 (not signed off): 28 passed; failed:
  crossings; open: goals; not applicable: antenna, levels, faults, record

crossings failed its functional-mode reset item::

  fail reset/rst_core_n: rst_cfg_n to u_cfg_port.cfg_ack: stage 1 of 2
  (u_cfg_port.cfg_ack) must feed one flip-flop of its own clock and nothing
  else, and feeds cfg_ack, u_cfg_port.cfg_ack, ... and 6935 more

The AO222's consensus term ``rst_in_n & released`` has no ``scan_mode`` in
it, so the functional mode's case value on ``scan_mode`` no longer cuts the
raw reset pin off the domain reset, and the pin reaches every flop of the
domain past its synchronizer. The term is logically redundant there (the
released synchronizer masks it), but the structure is what a reset
crossing must show, and the failure is right. R25 replaces the AO222 by an
AO21 (``rst_in_n & scan_mode | released``).

Everything else passed: equiv and rtl 6 of 6 each, gatesim 24 of 24,
frozen 6 of 6 (5,035 listed removals), rebuilt 16 of 16, slack 63 of 63,
electrical 19 of 19, DRC, LVS, IR drop and the constraint audit. Setup at
SS +52.1 ps (func), +63.0 ps (capture), +338.1 ps (shift); hold +9.9 ps
(shift, FF), +19.7 ps (func and capture, FF). Goals: cells_added 8,716,
cells_removed 5,035, cells_moved 0, nets_rerouted 18,694 (open, at most
15,000). Mutants 28 of 30 and 19 of 20 with the same three survivors as
R22; the bench test that catches ``bwp_resp.sv:312`` came after this
commit.

The own checks had started when the make was stopped by mistake, together
with a second clone's make (R25's first attempt, stopped because it
carried the AO222 too). Up to then: OCC on the patched RTL 8 of 8 (two- and
four-state), the routed-netlist OCC check at SS 4 of 4 (FF not reached),
clock insertion and skew at SS, TT and FF passed, SLVT share passed. The
floorplan and strip check and the acceptance run did not run. No figure of
this record goes into the repository's ``runs/signoff.csv``: the record
check wrote 16 figures into the clone's copy, which was not carried over,
since the run failed.
