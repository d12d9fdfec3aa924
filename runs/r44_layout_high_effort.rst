R44: synthesis at high effort, and the layout of release 1.3
============================================================

The floorplan script of release 1.0 sizes the core from the synthesized
cells at 52% utilization and a 3:1 aspect, so the die follows the
synthesized area, and the mended RTL gave 33,925 um2 against the
specification's 33,070 to 33,740 (R42). Three ways to a smaller netlist
were tried on the same RTL, each synthesized at four threads (the synthesis
settings are named in ``tools/README.rst``):

=========================  ===========  ===========  ==============================
Synthesis                  cells        area um2     estimate (ideal clocks)
=========================  ===========  ===========  ==============================
default (R41)              71,242       15,902.3     -29.3 ps, TNS -51 ps
area goal                  70,826       15,892.0     -
seed 1, seed 2             71,217,      15,897.0,    -1.4 ps, -41.6 ps
                           70,842       15,899.7
high effort                68,794       15,755.8     -103.2 ps, TNS -42,290 ps
high effort and area goal  68,771       15,753.9     -152.3 ps
=========================  ===========  ===========  ==============================

Only the high effort takes enough area off. Its estimate before layout is
worse, so its netlist was laid out in a trial folder first, where the ECO
stage ended at +89.1 ps at SS in func; the synthesis script took the high
effort in ``ce1dd24``. R44 is the layout of that commit from a clean clone
(``make build/layout/final.gds build/layout/final.odb TOOL_THREADS=8``); its
netlist and layout equal the trial's.

=========================  ====================  ====================
                           R43                   R44
=========================  ====================  ====================
synthesized cells, area    71,242, 15,902.3 um2  68,794, 15,755.8 um2
die                        316.49 x 107.19 um,   315.41 x 106.65 um,
                           33,925 um2            33,639 um2
placed cells, slow func    81,429, +125.1 ps     79,327, +69.9 ps
global route, slow func    +104.0 ps             +40.6 ps
band budgets               band 1,059 of 1,256   band 1,040 of 1,238,
                                                 field 571 of 755,
                                                 east 7,637 of 9,681
router markers, route      143                   0
route fixes                23 inverters,         3 inverters, 0
                           143 markers, 14 slew  markers, 3 slew cells
                           cells
ECO, slow func / capture   +106.8 / +107.4 ps    +89.1 / +88.8 ps
hold, worst (ECO stage)    +11.6 ps              +10.0 ps (fast shift)
cells, final (SLVT)        89,628 (2.9%)         86,669 (2.6%)
=========================  ====================  ====================

The global route left no overflow (489 gcell edges over the adjusted
capacity, all with free tracks). Timing is the layout's own, on the ECO
stage's extracted parasitics. R45 is the whole sign-off of this layout.
