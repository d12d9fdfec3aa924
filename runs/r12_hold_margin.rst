R12: hold margin in the ECO
===========================

Scripts of commit ``63b5f5c`` on the RTL of R10 (``make final
TOOL_THREADS=8``), 13 minutes to GDS. Only the ECO's hold margin changed
since R10, from 5 to 15 ps, for the shift-mode port paths that R11 found
1.7 ps short (see R11). The stages up to detailed routing gave the same
figures as R10 to the tenth of a picosecond.

=================  =====================  =====================
ECO result         R10 (margin 5 ps)      R12 (margin 15 ps)
=================  =====================  =====================
cells added        607                    1,868
nets routed again  174                    369
router markers     0                      0
slow func setup    +81.9 ps               +81.9 ps
worst hold         +7.9 ps (fast shift)   +14.1 ps (fast shift)
cells              84,773                 86,034
utilization        56.5%                  56.8%
=================  =====================  =====================

Where the 1,261 further buffers went was not broken down by path. R13 is
the whole sign-off of this layout.
