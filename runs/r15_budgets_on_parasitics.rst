R15: port budgets timed on the stage's parasitics
=================================================

Scripts of commit ``27fc853`` on the RTL of R08 (``make final``, eight
layout threads), 23 minutes to GDS while the R14 audit ran beside it.

The ECO of R12 repaired hold to 15 ps in its own timing, and sign-off found
+3.5 ps on the same shift-mode input paths (R13). R11 had shown the same
kind of gap, -1.7 ps at sign-off behind +7.9 ps in the ECO.

Cause
-----

The port budgets count from the register nearest the mean clock arrival,
and the constraints pick that register when they are read. Every layout
stage read the constraints right after opening its database, before it had
any parasitics, so the register was picked on timing without wires and kept
for the rest of the session. Sign-off reads the extracted parasitics before
the constraints, and again after them, one corner a session.

We timed the worst sign-off path of R13 (``fab_snp_hdr[11]`` into
``u_ingress.snoop_hdr[11]``, shift mode, FF) in layout sessions on R12's ECO
database and changed one thing at a time:

===============================================================  ===========
Session                                                          Worst hold
===============================================================  ===========
R12's ECO: both corners, constraints read before the SPEF         +14.1 ps
the same, constraints read again after the ECO's SPEF             +5.2 ps
fast corner alone, ECO's SPEF, constraints read again             +4.4 ps
fast corner alone, sign-off's SPEF, constraints read again        +3.7 ps
sign-off (R13)                                                    +3.5 ps
fast corner alone, sign-off's SPEF, constraints read before it    -1.1 ps
===============================================================  ===========

Reading the constraints before the parasitics accounts for 8.9 of the
10.6 ps. The rest is the flow's one register picked over both corners
(0.8 ps), the two extractions (0.7 ps) and the two timers (0.2 ps). The
last row shows that the register picked without wires can also fall on
the other side, which is how R11 came out negative.

Fix
---

The stages that time with parasitics now read the constraints again once
the parasitics are in: the clock-tree repair and global route after their
estimate, the ECO after each extraction, and the final stage after reading
the ECO's SPEF. With the gap closed, the ECO's hold margin went from 15 to
10 ps. The 10 ps leaves room for the top level, whose flat timing of the
port paths can read a few picoseconds worse than the block alone.

The same commit pins the layout to eight threads and keeps each stage's
build stamp (see Rebuilds below).

Result
------

=====================  =====================  =====================
Figure                 R12                    R15
=====================  =====================  =====================
placed cells           78,712                 78,712 (same placement)
cells after the tree   82,914                 83,827
cells after global     84,166                 85,047
route
ECO cells added        1,868                  1,434
final cells            86,034                 86,481
global route           811 edges over the     867 edges over the
                       adjusted capacity,     adjusted capacity,
                       all with free tracks   all with free tracks
track budgets          band 1,048 of 1,218,   band 1,078 of 1,218,
                       field 616 of 756,      field 596 of 756,
                       east 7,906 of 9,663    east 7,854 of 9,663
router markers         0 (route and ECO)      0 (route and ECO)
ECO setup, slow func   +81.9 ps               +55.6 ps
ECO hold, fast shift   +14.1 ps               +9.7 ps
sign-off setup         +94.4 ps (R13)         +58.8 ps
sign-off hold          +3.5 ps (R13)          +9.3 ps
=====================  =====================  =====================

The sign-off figures of R15 come from ``signoff run --only
slack,electrical,parasitics`` on this layout (63 of 63 slack items and 19
of 19 electrical items passed); R16 is its whole sign-off. The ECO's hold
figure now lies 0.4 ps above sign-off's, against 10.6 ps before.

The global-route repair now sees the port paths from a register picked on
estimated wires, and the block had 881 more cells after global route than
in R12. The ECO added 434 fewer, so R15 ends 447 cells above R12. Setup at
sign-off fell by 36 ps to +58.8 ps (5.3% of the core period); which
repair moved it was not traced.

Rebuilds
--------

In R13 the layout stages ran again in a fresh checkout although no input
had changed. The stamps compare content, but make still compares a stamp's
date with its stage's database. A stamp is rewritten whenever its content
changes, so a make with other settings in between (the thread count of
``TOOL_THREADS`` was part of the stamp, and ``make ci`` uses four threads
where the layout runs used eight) leaves a stamp with the old content and a
new date, and the next make lays the block out again. We showed this with
the stamps of a stand-in layout folder and a stand-in for the layout tool
that only touches its database: with the scripts of ``6a2248f``, stamps
written by a make with four threads and then a build with eight reran all
eight stages; with the new
scripts nothing reran, while a real change of the settings followed by a
build still reran every stage, and so did the return to the first settings
afterwards. The R13 history itself was not replayed, so this is the
mechanism that gives the symptom, not a proven record of that run.

The layout now always runs on eight threads, so ``TOOL_THREADS`` is no
longer in its stamps. Each stage keeps the stamp it was built from, and a
stamp whose content returns to that one gets its old date back. Stamps
leave the layout folder out of the file names, so a finished layout can be
moved into ``build/layout``, which is how R15 was put in place. Synthesis
no longer reruns when only the bench's fields of ``design.json`` change.

A fresh clone at ``4d58312`` built the layout again into an empty folder.
Every stage's DEF, the netlist, the SPEF and the timing and cell reports
were byte for byte those of R15; the GDS differed only in its date fields,
which the merge no longer writes (``60db2d2``). A fresh clone with the kept
build folder redoes no stage: ``make final`` printed no stage at
``4d58312``, and the whole sign-off R16 started from a fresh checkout
without laying anything out.
