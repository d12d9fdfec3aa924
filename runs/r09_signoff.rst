R09: the first whole sign-off run
=================================

``make signoff TOOL_THREADS=4`` at commit ``7037569`` on the routed layout of
R08, started at 14:55 with ``signoff run signoff/bayberry_bwp.toml -j 4``
(1.6d). The run had not finished when this record was written: the checks
below are those it had judged by then, in its own words. Checks not listed
(clocks, sdc, constrained, exceptions, drc, mutants, goals, faults, record)
had not reported.

============  ======  ==========================================================
Check         Result  Detail
============  ======  ==========================================================
lock          PASS    2 of 2
design        PASS    14 of 14
size          PASS    2 of 2
structure     FAIL    35 constant outputs (``fab_rsp_hdr[34:0]``) and 2 unread
                      inputs (``fab_snp_hdr[47:46]``) not listed; both are fixed
                      by the interface description and are now listed under
                      allowances with their reasons
placement     PASS    4 of 4
equiv         PASS    6 of 6, scan held off, scan outputs not compared
grid          PASS    7 of 7
crossings     FAIL    only the pending row of the reset synchronizer, under which
                      nothing failed any more; the row is removed
lvs           FAIL    6 of 7: one short, VSS to net ``_027614_``, at one of the
                      three router markers
rtl           PASS    6 of 6
bench         PASS    18 of 18; req_gbps 57.601, rsp_gbps 57.606, snoop_ns 6.22
coverage      PASS    3 of 3, lines and branches at least 90%
parasitics    FAIL    116 of 87,573 loaded nets with no or partial parasitics,
                      among them the 48 ``scan_out`` nets
electrical    FAIL    15 of 19: 3 pins over the 0.32 ns slew limit at SS (worst
                      0.482 ns) in every mode, and 604 ports meet logic with no
                      buffer between
macros        PASS    15 of 15
slack         PASS    63 of 63: setup, hold, recovery, removal and pulse width
                      met in func, shift and capture at SS, TT and FF with
                      extracted parasitics
corners       PASS    14 of 14
power         ERROR   the parasitics did not fit the layout: net
                      ``scan_out\[45\]_gate`` not found, from the bracketed name
                      of a scan output gate; the gates are renamed since
ir            ERROR   not judged, for the same reason
routing       FAIL    3 of 6: one Metal Spacing and one Short marker on M4 at
                      the CXL.io queue macro's pin edge (271.1, 88.4 um), the
                      short being VSS to net ``_027614_``
gatesim       PASS    24 of 24: every run on the synthesized and the final
                      netlist from three random starts and from all ones
============  ======  ==========================================================

The parasitics, electrical and lvs misses come from the layout, not the RTL.
The ports need input and output buffers (the flow places port registers in
the strip but buffers no port), the ``scan_out`` nets are driven by the AND
cells that the scan stitch adds after placement, and the short is one of
the three router markers that the ECO stage is to clear. Timing closed at
every corner before any ECO.

The project's own checks on the same layout, with this run's SPEF
(``make clock-check vt-check``):

==========  =======  ===============  ==========  ==========
Corner      Domain   Sinks            Insertion   Skew
==========  =======  ===============  ==========  ==========
SS          core     13,549           304.4 ps    48.2 ps
SS          link     1,871            250.7 ps    46.9 ps
FF          core     13,549           185.0 ps    34.4 ps
FF          link     1,871            153.6 ps    39.9 ps
==========  =======  ===============  ==========  ==========

Func and capture gave the same figures. SLVT cells are 2,165 of 84,645
(2.6%).
