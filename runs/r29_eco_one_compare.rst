R29: ECO trial with one cap compare a queue
===========================================

A trial of a smaller RTL change for the depth-1 token bucket, judged on
the ECO's own report and a net count, not kept. The patched ``bwp_quota``
compares the bucket with the cap threshold twice, with and without the
grant in flight, and picks the result with the charge. The trial compared
once, with the threshold picked by the charge first::

  above_threshold = above_token({level_whole[WHOLE_W-2:0], bucket[queue][7:0]},
                                {charge[queue] ? threshold_whole_charged : threshold_whole,
                                 threshold_fraction});
  above_cap = !level_whole[WHOLE_W-1] && above_threshold;

Yosys's ``equiv_make``, ``equiv_simple -seq 2`` and ``equiv_induct -seq 2``
between the two modules (assertions taken out) proved every register and
output equal; only the two loop variables whose meaning changes,
``above_threshold`` and ``above_cap``, were left unproven.

``make eco TOOL_THREADS=4`` with that patch on a copy of R28's 1.0 layout
(``ebf1472`` with ``eco/rtl.patch`` changed in the working tree), and
``eco/net_changes.py`` against the 1.0 DEF:

==========================  ===========  ===========
Figure                      R28          R29 trial
==========================  ===========  ===========
Cone gates copied           8,073        7,268
1.0 gates reused            1,367        1,171
Removed 1.0 cells           5,040        5,054
Repair buffers              474          439
Nets, new                   8,638        7,787
Nets, removed               5,060        5,074
Nets, other pins            3,754        3,768
Nets, rewired only          1,034        687
Nets in all (own count)     18,486       17,316
Setup, func and capture     +49.6 ps     +17.8 ps
(ECO report, both corners)
==========================  ===========  ===========

The bucket module alone, synthesized with the project's libraries and
settings and a 1,111 ps clock (200 ps port delays), had 9,468 cells in 1.0,
12,017 with the patch and 10,511 with the trial. The trial still misses the
rerouted-net target by about 2,300 nets by the own count and loses 32 ps of
setup on the bucket paths, where the charge now selects the threshold
ahead of the compare instead of after it. The patch stays as it is.
