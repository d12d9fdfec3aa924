R21: whole sign-off of the release 1.1 ECO layout
=================================================

``make signoff SIGNOFF_ARGS=--record TOOL_THREADS=8`` on a fresh checkout of
commit ``9ea0393``, with the build folder of the same session (the 1.0 layout
rebuilt from the committed files, and the ECO of R20's kept run). The
sign-off run took 58 minutes (19:36 to 20:34), then the project's own checks
and the acceptance run followed in the same make.

Verdict::

  SIGNOFF FAIL bayberry_bwp_eco1 (not signed off): 26 passed; failed: gatesim,
  crossings, electrical; open: goals; not applicable: antenna, levels, faults, record

Figures (``runs/signoff.csv`` as this run wrote it; not committed, since a
later run renews it): setup slack +52.1 ps, hold slack +9.2 ps, 70,225
synthesized cells (patched netlist), 33,405.6 um2 die, 12,467.9 um2 of cells,
101.04 mW on the workload, 70,504 timed endpoints, 20 exceptions.

Against 1.0 (R16): setup +58.8 ps, hold +9.3 ps, 68,598 synthesized cells,
100.9 mW.

Passed, among others: equiv and rtl (the netlist that sign-off writes from
the ECO's database against the resynthesized patched RTL and the patched RTL,
with ``scan_en`` and ``scan_mode`` at 0), frozen (6 of 6, 5,032 listed
removed cells), slack (63 of 63), clocks, sdc, constrained, exceptions, drc,
lvs, ir, power, mutants (2 survivors, below), bench and coverage.

Failures and what each showed
-----------------------------

- gatesim, 13 of 24 items: on the resynthesized netlist every test failed
  with seed 1 at 1.667 ns ("write grant notice ... which is no waiting
  write"), and passed with seeds 2 and 3 and all-ones. The mode
  synchronizers have no reset; with seed 1 they start at 1, the gate drops
  the first two fast edges as the specification allows, and the outputs
  keep their random power-up values past the first edge at which the
  fabric model is ready, so the monitor took a transfer during the power-on
  reset. On the routed netlist ``reset_cfg`` failed with every seed at
  2,953.8 ns: its pin test raised ``scan_mode`` and ``scan_en`` together,
  which the protocol forbids, and with the synchronized mode the gate still
  passed two fast edges while ``scan_en`` already held the scan flops in
  shift, so the chains moved.
- crossings, 12 of 13: the ``[[crossing]]`` entry for ``scan_mode`` matched
  nothing. Every mode's case analysis holds ``scan_mode`` constant, so the
  crossing search finds no crossing from it.
- electrical, 16 of 19: slew at SS in every mode on the ``scan_mode`` port
  buffer's net, 0.398 ns at ``u_occ_link.u_mode_sync.meta`` D against
  0.32 ns, five pins in all. The ECO's repair cannot see the net, since
  every mode holds it constant.
- goals (open, listed): nets_rerouted 18,292 against at most 15,000 (R20).

Mutant survivors (both in modules that the ECO did not change):
``bwp_clk_mux.sv:16``, the core clock mux's inverted select stuck at 1, which
shows only if the capture window's pulses meet a select already on
``scan_clk`` (``scan_en`` rising inside the window, which the protocol
forbids); and ``bwp_regs.sv:122``, the register port's capture condition,
which reloads values that the register handshake keeps unchanged. No test
was added for either.
