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

10. Third pass: runs A, B and C
===============================

The three runs below ran the full clock stage of commit ``3abf86f`` (run C)
or its drafts (runs A and B) on the second pass's placed database (frozen
RTL ``1a8f19e``), with OpenROAD at 1 thread. Each builds the same tree as
section 8, so the tree figures of that section still hold: a mean register
arrival of 462.4 ps at SS and 290.4 ps at FF before the port balance, and a
macro branch that leads by 57.9 ps at SS and 62.3 ps at FF with one delay
buffer. Run A stitched the chains again with a nearest-neighbour tour of the
leaf clusters. Run B replaced the tour with a serpentine, started each chain
at its end nearer the input pin and repaired the new scan wires. Run C adds
the ladder of legalization bounds after hold repair.

11. Scan chains in leaf order
=============================

On the second pass's tree, 12,104 of the 21,111 neighbour pairs in the
chains sat on different leaf nets, because the chains were stitched by
location before the tree existed. The shift path between two such registers
carries their skew, and hold repair found 9,069 endpoints, thousands of them
scan inputs. The clock stage now takes the chains apart once the tree is
built and stitches them again in leaf order, with the registers of one leaf
cluster one after another and the order cut into 15 chains of equal length
on ``clk`` and one on ``ring_clk``. 19,140 pairs then share a leaf net.

Run A visited the clusters nearest first. Its chain ends lay wherever the
tour was cut, and the flow, which times the scan paths at the functional
clock, found its worst setup paths there::

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_replay.g_next[106].entry[3]_reg
        1   79.6   30.1   32.2  938.7 v input2775/Y (BUFx16f_ASAP7_75t_SL)
                 1316.1  436.2 1374.9 v u_replay.g_next[106].entry[3]_reg/SI (SDFHx1_ASAP7_75t_L)
                              -146.9   slack (VIOLATED)

Run B visits the clusters in a serpentine over bands 20 um tall, starts each
chain at its end nearer the ``scan_in`` pin and runs ``repair_design`` on
the new wires, which inserted 79 buffers in 41 nets. The scan wire lengths
between neighbours are given below, measured on the placed tree.

==========================  ============  ============  ============  ===================
Order                       Total um      Median um     Longest um    Pairs over 50 um
==========================  ============  ============  ============  ===================
Location (second pass)      32,396        1.0           153.0         17
Leaf, nearest first (A)     47,416        1.2           207.1         11
Leaf, serpentine (B, C)     53,056        1.2           95.1          18
==========================  ============  ============  ============  ===================

The scan shift check passed all 16 chains on a placed netlist stitched in
the nearest-first leaf order, and again on the netlist that run B wrote
after hold repair, with its new chain list. The floorplan check's chain item
passed on run B's database (16 chains, 1,401 to 1,402 registers on ``clk``,
109 on ``ring_clk``, each scan input driven by the previous register).

12. Port registers
==================

The 4,116 port registers sit in 350 leaf groups. On the tree as built they
lie between -48.9 and +42.5 ps of the mean at SS (1,199 beyond 30 ps) and
between -31.6 and +32.2 ps at FF. Each group that is early by more than
20 ps at either corner now gets a BUFx4 delay buffer ahead of its leaf
buffer. The late groups (the pass-through's first stage in the north margin
and the ``rx_writer`` input registers at the east edge, both on the ungated
tree) were tried three ways on the same tree, with the results below. None
helped, because each added load or wire above the leaf that cost more than
the buffer it saved, so the flow keeps only the delay buffers.

========================================================  ====================  ====================
Change to the tree                                        SS (ps)               FF (ps)
========================================================  ====================  ====================
None                                                      -48.9 to +42.5        -31.6 to +32.2
72 delay buffers on early leaves (in the flow)            -24.7 to +41.3        -18.0 to +31.6
and 116 late leaf buffers moved to their parent's input   -24.4 to +40.9        -17.8 to +34.8
and a second round of the same (90 more)                  -25.2 to +112.4       -20.8 to +97.7
and 9 new BUFx12f from the grandparent's input net        -25.6 to +53.5        -18.4 to +35.8
========================================================  ====================  ====================

The late groups miss the stage's 20 ps band by up to 21 ps but stay within
the sign-off's 50 ps on the placement's parasitics. The second pass's
routed layout put them at up to 96.8 ps, on wiring with 178,954 router
violations. The late groups remain open.

13. Hold repair
===============

The hold repair's summary counts only its last pass. With ``-verbose`` its
table restarts its buffer count at each pass, and the counts at the ends of
the passes add up to the cells it leaves. Its cell names also number every
buffer that it inserted, including those that a pass took out again. The
counts of the three databases are given below.

==============================  ==============  ==============  ==============
Figure                          Second pass     Run A           Run B
==============================  ==============  ==============  ==============
Reported inserted buffers       116             2,776           29
Passes in the verbose table     n/a             11              38
Sum of the passes' counts       n/a             6,910           6,731
Cells named hold                10,034          6,949           6,963
Highest hold name number        25,145          22,020          22,151
==============================  ==============  ==============  ==============

The sum of the verbose rows falls short of the cells by up to nine a pass,
because the table prints every tenth iteration. The earlier count of 7,762
against 18,586 cells is the same effect.

Legalization after hold repair moved cells by 92,854 um in the second pass
(41.5 um at most). In run B, with fewer hold cells, it moved them by
53,570 um (30.7 um at most). A bound of 10 um and 2 rows left 560 cells
unplaced (DPL-0036), and run B fell back to no bound. Run C tried 10 um and
2 rows, 20 um and 4 rows, and 30 um and 6 rows in turn, which left 611, 446
and 327 cells unplaced, so it too legalized without a bound. The cells that
the legalizer lists as unplaced in run C's three attempts are mostly replay
slot registers (381), hold buffers (294) and next-page registers (84). Their density was not measured. The stage keeps the
ladder and says in its log which bound served. Setup fell from +0.1 ps to -180.6 ps across hold repair
and legalization in run B, against -184.6 ps in the second pass, and the
setup repair after it brought it back to -1.1 ps. The bound therefore does
not keep setup by itself.

14. Clock gates
===============

On the database of run A, read with the placement's parasitics, the 20
clock gates that drive 240 to 545 registers have their clock pins 123 to
154 ps ahead of the mean at SS, and the least slack at their enable pins is
7.8 ps (``u_replay.u_wskid_gate``). The 384 gates of the next-page and
descriptor tables lead by 32 to 112 ps, and their enables have at least
76.5 ps. The routed second pass showed an enable at -498.7 ps. Cloning the
large gates to their leaf clusters is planned in the specification and was
not done.

15. Clock slew check
====================

The project's clock slew check measures the slew at every pin of the clock
trees at SS, TT and FF in both modes on the final database with its SPEF,
against 60 ps. On the second pass's final layout it fails at every corner,
and its TT figures agree with the sign-off's 109.7 ps at two clock pins::

   FAIL func  SS: 28769 pins (21551 clock pins), worst 206.5 ps at clkbuf_leaf_38_clk/A (buffer_input), 164 over 60 ps
   FAIL func  TT: 28769 pins (21551 clock pins), worst 198.7 ps at clkbuf_leaf_38_clk/A (buffer_input), 83 over 60 ps
   FAIL func  FF: 28769 pins (21551 clock pins), worst 197.1 ps at clkbuf_leaf_38_clk/A (buffer_input), 73 over 60 ps

The shift mode gives the same figures. The worst pins are the inputs of
leaf buffers on long upper nets, whose slew barely changes with the corner,
so the wire and not the driver sets it. A first draft of the check stopped
on the tree builder's dummy loads (CKINVDC cells), which it then did not
know, and it now counts them as tree cells. Its bad case swaps the leaf
buffer with the most loads (``clkbuf_leaf_0_clk_regs``, 17 loads) to
HB1xp67, and the check found all 17 loads over the limit at TT. Each run of
six sessions takes about 7 minutes on one thread.

16. Results and what was not checked
====================================

The table compares the stage's figures on the placement's parasitics, at SS
for setup and the worse of SS and FF for hold.

===============================  ============  ============  ============  ============
Figure                           Second pass   Run A         Run B         Run C
===============================  ============  ============  ============  ============
Hold endpoints before repair     9,069         5,704         5,739         5,739
Setup WNS after hold             -184.6 ps     -215.0 ps     -180.6 ps     -160.2 ps
Setup WNS, end of stage          -7.5 ps       -146.9 ps     -1.1 ps       -14.6 ps
Setup TNS, end of stage          -0.020 ns     -0.296 ns     -0.003 ns     -0.037 ns
Hold WNS, end of stage           -27.9 ps      -31.6 ps      -30.4 ps      -27.7 ps
Cells after the stage            122,552       119,530       119,621       119,628
Stage run time, 1 thread         about 14 min  958 s         998 s         1,143 s
===============================  ============  ============  ============  ============

Run C differs from run B only in the three failed bounded legalizations,
which left cells partly moved before the unbounded one (37,923 um in total,
31.3 um at most). It cost 145 s and gave 20 ps less setup loss across hold
repair but 13.5 ps less setup at the end, so the bound gained nothing here.

The worst hold miss left is at the ``rx_writer`` input registers, the late
port group of section 12. In run C, ``mac_rx_empty[9]`` reaches
``u_rx_writer.end_empty[0]_reg`` at 320.3 ps at FF, while that register is
clocked at 340.6 ps against 271.0 ps at the register that the port budgets
refer to, and the path misses hold by 27.7 ps. Hold repair left it
(RSZ-0064), and the same registers head the setup misses after hold
repair, so the late group must be moved earlier in the tree to close it. The figures above rest on the placement's parasitics. No global or
detailed route, and no sign-off, ran on these databases, so the routed
port-register spread and the clock slew of the new tree are not known. The
mean insertion (462 ps at SS) misses the specification's 350 ps. The clock
gates were not cloned.

17. Ungated trunk trimmed: runs D, E and F
==========================================

The tree builder feeds the ungated tree through a chain of four BUFx16f
delay buffers (``delaybuf_40_clk`` to ``delaybuf_43_clk``) beside the core
centre, to match the depth of the gated trees. Every late port group sits on
that tree. Taking the nearest of those buffers out of the chain moves all
8,274 ungated registers earlier together, so no upper net gains load. On the
tree of the second pass, each one moved the latest group about 11 ps closer
to the mean at SS. The clock stage now takes them out while the latest port
group is more than 20 ps late (at most three), and then delays the early
groups in up to two rounds. The stage's log reads::

   port registers: SS -48.9 to +42.5 ps (1199 of 4116 beyond 30 ps) FF -31.6 to +32.2 ps (108 of 4116 beyond 30 ps)
   port registers: delaybuf_43_clk taken out, latest leaf clknet_leaf_291_clk_regs at +42.0 ps
   port registers: delaybuf_42_clk taken out, latest leaf clknet_leaf_291_clk_regs at +31.0 ps
   port registers after 2 delay buffers taken out: SS -71.0 to +20.5 ps (247 of 4116 beyond 30 ps) FF -45.0 to +18.8 ps (1 of 4116 beyond 30 ps)
   port registers after 59 delay buffers: SS -22.6 to +33.7 ps (1 of 4116 beyond 30 ps) FF -17.3 to +18.1 ps (0 of 4116 beyond 30 ps)

The mean register arrival fell from 462.4 to 449.2 ps at SS and from 290.4
to 282.3 ps at FF. Run D set the macro branch's lead before this balance,
so the lead shrank with the mean, and it was stopped. Run E set the lead
after it, and its one delay buffer took the lead to 44.7 ps at SS and
54.2 ps at FF, because the branch's loop assumed a first step of zero. It
was stopped too. The loop now takes a buffer out again when it leaves the
lead below 50 ps at some corner. Run F is the stage of commit ``3d335d6``,
and its branch leads by 78.1 ps at SS and 72.8 ps at FF with no delay
buffer.

The table compares run F with the second pass and run C, on the placement's
parasitics.

===============================  ============  ============  ============
Figure                           Second pass   Run C         Run F
===============================  ============  ============  ============
Mean register arrival SS, FF     462, 290 ps   462, 290 ps   449, 282 ps
Port registers at SS             -48.9, +42.5  -24.7, +41.3  -22.6, +33.7
Port registers at FF             -31.6, +32.2  -18.0, +31.6  -17.3, +18.1
Macro lead at SS, FF             57.9, 62.3    57.9, 62.3    78.1, 72.8
Hold endpoints before repair     9,069         5,739         4,410
Setup WNS after hold             -184.6 ps     -160.2 ps     -64.1 ps
Legalization after hold, total   92,854 um     37,923 um     9,342 um
Setup WNS, end of stage          -7.5 ps       -14.6 ps      -13.0 ps
Setup TNS, end of stage          -0.020 ns     -0.037 ns     -0.023 ns
Hold WNS, end of stage           -27.9 ps      -27.7 ps      -16.9 ps
Hold cells left                  10,034        n/a           3,957
Cells after the stage            122,552       119,628       116,597
Stage run time, 1 thread         about 14 min  1,143 s       863 s
===============================  ============  ============  ============

Hold endpoints are the repair's own count at its 5 ps margin. With fewer
hold cells, legalization moved cells a tenth as far as in the second pass
and setup fell to -64.1 ps instead of -184.6 ps across hold repair, which
is what the bound was meant to give. The bounded attempts still failed,
and the stage legalized without a bound. The worst hold miss left is still
``mac_rx_empty[4]`` into ``u_rx_writer.end_empty[1]_reg`` (-16.9 ps at FF).
The latest port group (+33.7 ps at SS) misses the stage's 20 ps band, and
the larger macro lead takes about 20 ps from the paths into the macros,
which was not examined further. The scan shift check passed all 16 chains
on run F's netlist with its chain list. No route or sign-off ran on run F.
