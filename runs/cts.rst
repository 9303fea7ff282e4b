..
   ==========================================================================
   cts.rst  First clock trees of the placed design
   ==========================================================================

==============================
Run record: first clock trees
==============================

1. Runs
=======

Stage ``8_cts`` ran on the placed database of commit ``2eb424f`` (the run of
``runs/place.rst``), at SS and FF with OpenROAD pinned at 6 threads. Each run
takes the macros' clock pins off the clock net, builds the register trees of
``clk`` and ``ring_clk``, builds the macro branch and saves the tree as
``8_cts_tree.odb``. A full run then reads the constraints again with the tree
built and repairs setup and hold. Four trees were built, and the second
was repaired. Arrivals below are the rising clock latency at SS at each of
the 20,334 ``clk`` registers, midway between early and late, as the
sign-off's mean arrival counts them.

2. Cause and fix
================

The first tree (leaf clusters of at most 24 sinks and 40 um) spread the
register arrivals from 425 to 625 ps. Its clock paths showed leaf buffers
(BUFx8, 24 sinks) taking 130 to 157 ps, where the Liberty table gives about
35 ps for their load, and the nets above them spanning up to 168 um. The
registers lie in long strips (channels 15 um wide, margins 11 to 24 um
tall), so a cluster of 40 um becomes a thin line of sinks. Hold repair then
found 12,724 endpoints, the worst -171.8 ps on the pass-through inputs,
whose first-stage registers in the north margin are clocked 183 ps after the
register that the port budgets refer to. It stopped at its 20% buffer bound
with 19,762 buffers and -138.8 ps left.

The second tree has leaf clusters of at most 16 sinks and 20 um. It cut the
late tail (registers after 575 ps fell from 1,178 to 614). A third tree also
spaced buffers every 50 um along the branches, to let the builder balance
the buffers that the long-wire repair adds. It did not help (mean 517.1 ps,
95th percentile 563.8 ps) and was dropped.

The second tree's ungated registers, averaged over tiles of 30 um, were
clocked at 495 to 528 ps west of the replay columns and at 520 to 580 ps
east of them (610 ps in the north-east tile). The replay columns cover the
core from 26 to 194 um in height, and the tree builder routes around them.
The fourth tree lets the branches cross the macros (``-no_obstruction_aware``,
on M5 to M7 above the macros' M4 pins). The east tiles then fell to 522 to
548 ps, the 95th percentile to 536.8 ps, and the flow keeps this tree. Its
nets also carry no double-spacing rule, because global routing on the second
tree stopped at each overflow to drop that rule from one clock net at a
time (121 nets in one run) instead of converging.

=====================================  ============  ============  ============  ============
Register arrivals at SS (ps)           Tree 1        Tree 2        Tree 3        Tree 4
=====================================  ============  ============  ============  ============
Leaf clusters                          24, 40 um     16, 20 um     16, 20 um     16, 20 um
Buffers along branches                 none          none          every 50 um   none
Branches over the macros               no            no            no            yes
Mean                                   509.6         505.2         517.1         501.5
5th and 95th percentile                n/a           470.7, 557.3  486.1, 563.8  467.6, 536.8
Least and most                         425, 625      422.4, 611.3  444.0, 617.8  454.4, 601.1
Ungated registers, mean, 95th pct      n/a           522.3, 581.4  529.2, 583.2  512.2, 536.8
Gated registers, mean, 95th pct        n/a           495.1, 529.1  509.9, 540.1  495.1, 536.7
Macro branch delay buffers, macros     2, 455.9      2, 455.9      3, 479.9      2, 455.9
=====================================  ============  ============  ============  ============

On the second tree the ungated register tree (7,588 registers) waits
behind eight delay buffers that the builder inserted to match the 404 clock
gates' branches. What spread remains on the fourth tree (about 70 ps from
the 5th to the 95th percentile) was not traced further.

3. Repair on the second tree
============================

The table gives the slack of the full stage on the second tree, at SS for
setup and at SS and FF for hold.

==========================  =================  =================  =================
Figure                      Tree built         After setup        After hold
==========================  =================  =================  =================
Setup WNS                   -769.2 ps          -665.2 ps          -902.6 ps
Setup TNS                   -74.7 ns           -16.1 ns           -133.0 ns
Setup endpoints failing     1,358              194                n/a
Hold WNS                    -173.3 ps          n/a                -133.0 ps
Hold endpoints failing      13,251             n/a                n/a
Cells                       116,532            n/a                136,627
==========================  =================  =================  =================

Hold repair inserted 7,868 buffers (3.1% more area) and stopped with the
pass-through inputs still 145.7 ps short (133.0 ps after legalization). It was allowed to break setup,
and setup fell by 237 ps, because the hold and setup misses share
endpoints wherever the skew is large. The first tree's breakdown of the
hold misses, before repair, was 2,894 scan inputs, 3,218 data inputs and
2,476 other endpoints (macro pins and outputs) among 8,588 reported.

4. Not checked and weaknesses
=============================

The clock-pin slew at TT (sign-off limit 60 ps) and the port registers'
distance from the mean (sign-off ``clocks``) were not measured on these
trees. The hold repair's result shows that the flow cannot close hold with
this skew, and the tree, not the repair, must change. The run used the
commit ``2eb424f`` RTL, whose setup misses up to 711 ps at placement, so the
setup figures above say little about the tree.
