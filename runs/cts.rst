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

5. Trees of the second pass
===========================

The second pass starts from the placed database of commit ``1a8f19e`` (the
frozen RTL, placed by the flow of commit ``2d67805``). Each tree below was
built by a scratch copy of the stage's tree step with OpenROAD pinned at 2
threads, and its arrivals read at SS and FF from the rising clock latency of
all 21,018 ``clk`` registers. Figures are relative to the mean of each
corner. Port registers are the 4,116 registers that an input port reaches
or that drive an output port, found from the timing paths of the ``cxl``,
``mac`` and ``pt`` ports.

=================================  ========  ==============  ============  ==================
Tree                               Mean SS   5th, 95th pct   Least, most   Port registers SS
=================================  ========  ==============  ============  ==================
Tree 4 of the first pass           507.2     -34.2, +46.1    -53.2, +69.2  -39.2 to +52.5
Clustering left to the builder     521.7     -45.3, +51.1    -76.6, +71.5  -50.3 to +57.8
Clock gates in 8 within 40 um      461.0     -24.9, +36.2    -53.9, +59.0  -48.9 to +42.5
Clock gates in 4 within 30 um      493.6     -38.1, +41.2    -61.7, +89.7  -47.8 to +43.6
Gates 8 in 40 um, leaves 20, 25    465.3     -29.3, +44.2    -67.5, +84.7  -31.4 to +56.5
Gates 8 in 40 um, no BUFx4         463.8     -29.0, +41.1    -64.2, +65.3  -41.8 to +47.1
Clock gates in 16 within 60 um     481.9     -34.9, +39.1    -68.6, +61.9  -46.0 to +45.5
=================================  ========  ==============  ============  ==================

The tree builder treats the 404 clock gates as macro sinks and clusters
them four at a time within 168 um by default. Clusters of eight within
40 um cut the mean by 46 ps and the spread between the 5th and 95th
percentiles from 80 to 61 ps, and the flow now uses them. The option
``-balance_levels`` changed nothing. On that tree the ungated registers
(8,274) sit 13.8 ps after the mean with a 95th percentile of +50.5 ps, and
the gated ones 8.9 ps before it. The port registers keep their offsets by
group. The pass-through registers sit about 30 ps after the mean and the
``rx_writer`` input registers up to 42 ps after it, both on the ungated
tree. The framer's output and the remap's skid registers, on gated trees,
sit 22 to 26 ps before it.

6. Repair on the second pass
============================

The full stage ran on that placement with the gate clusters above, OpenROAD
at 1 thread. The macro branch measured 467.2 ps at the registers and
383.9 ps at the macros. One delay buffer, driving the long trunk wire,
moved the macros to 442.9 ps, a lead of 24.3 ps against 50. Setup repair
met setup at the placement's parasitics (+0.3 ps). Hold repair found 12,506
endpoints, the worst -105.1 ps at the ``mac`` inputs, and stopped with
-72.6 ps left at the replay macros' write data pins. Legalizing its cells
moved others by 149,000 um in total (46.4 um at most) and lengthened the
wires by 10%, so setup fell to -350.3 ps. The stage now repairs setup once
more after hold, which brought it back to -59.6 ps.

=========================  ===============  ===============  ===============
Figure                     Tree built       After hold       End of stage
=========================  ===============  ===============  ===============
Setup WNS                  -234.7 ps        -350.3 ps        -59.6 ps
Setup TNS                  -10.5 ns         -40.6 ns         -0.7 ns
Hold WNS                   -105.1 ps        -72.1 ps         -74.8 ps
Cells                      112,468          131,063          131,076
=========================  ===============  ===============  ===============

A trial of the same stage placed the delay buffers ahead of the chain head
and kept the count nearest the target. It reached a lead of 53.8 ps at SS,
and hold repair at a 5 ps margin found 9,662 endpoints. Its legalization,
though, moved cells by 540,000 um and lengthened the wires by 28%, and
setup fell to -773.9 ps, of which the second setup repair left -231.6 ps.
That trial is not in the flow.

The trial's worst macro hold path shows why the lead does not hold at FF.
The branch's delay is mostly wire. At FF the trunk buffer takes 111 ps and
the group buffer 99 ps to reach the macros' clock pins, which then arrive
at 310.8 ps while a replay register that writes them is clocked at
249.6 ps. The path misses hold by 74.8 ps against the macro's 50 ps hold
time, though the branch leads by 53.8 ps at SS. The branch needs a buffer at
each macro and repeaters on the trunk, so that cells and not wires set its
delay, and a lead measured at FF as well as SS.

7. Macro branch with repeater chains
====================================

The branch was rebuilt from a head buffer beside the clock port, with a
chain of six BUFx8 repeaters from the head to each group (at most 60 um
apart), a BUFx12f group buffer and a BUFx4 leaf buffer at each of the 20
macro clock pins. Delay buffers ahead of the head now stop when one more
would take the lead below 50 ps at SS or at FF. On the frozen placement,
with the tree of section 5, the stage's log reads::

   macro branch: leads SS 91.33246677309057 FF 80.91990773902123 ps
   macro branch: 1 delay buffers, leads SS 57.89513590439867 FF 62.29832094900411 ps

The lead now holds at FF, where the first branch trailed a writing
register by 61 ps.

8. Hold repair with delay cells
================================

The flow barred the HB delay cells from placement on, and the hold repair's
own list of barred cells added to that list rather than replacing it. Every
hold buffer of the second pass was therefore a BUFx2. The repair reports
7,762 buffers, but 18,586 cells carry its name, and with the repeater
branch it placed 20,166 BUFx2 cells. Most of them stand in the second
replay channel, beside the east and west ports and under the north margin.
Their legalization moved other cells by 540,000 um in total and took setup
from +0.5 to -408.4 ps, and global routing on that database overflowed
211,255 tracks, most of them at the north end of the second replay channel.

The delay cells are now freed for hold repair only. With them, on the same
placement and tree, hold repair added 10,000 fewer cells and legalization
moved cells by 92,854 um. The table compares the stage's end figures.

===========================  =================  =================  =================
Figure                       Second pass        Repeater branch    Delay cells
===========================  =================  =================  =================
Macro lead SS, FF            24.3 ps, n/a       57.9, 62.3 ps      57.9, 62.3 ps
Hold endpoints before        12,506             9,069              9,069
Cells after the stage        131,076            132,881            122,552
Setup WNS after hold         -350.3 ps          -408.4 ps          -184.6 ps
Setup WNS, end of stage      -59.6 ps           -161.9 ps          -7.5 ps
Setup TNS, end of stage      -0.7 ns            -1.4 ns            -0.02 ns
Hold WNS, end of stage       -74.8 ps           -37.8 ps           -27.9 ps
===========================  =================  =================  =================

9. Not checked and weaknesses of the second pass
================================================

The hold repair's buffer count counts something other than cells, which
was not traced. On the tree of the pass, read on the placement's
parasitics, the 4,116 port registers lie between -48.2 and +44.1 ps of the
mean at SS (1,377 of them beyond 30 ps) and between -31.1 and +33.8 ps at
FF. The routed figures are the sign-off's (``runs/final.rst``).
