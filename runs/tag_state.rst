..
   ==========================================================================
   tag_state.rst  Runs V1 and V2, the tag state and read_hold copy
   ==========================================================================

==================================================================
Run record: runs V1 and V2, the tag state and the read_hold copy
==================================================================

1. Purpose
==========

Run J2 laid out the repaired RTL to global route and ended 109,959 tracks over capacity after
the tree, mostly over the frame buffer (``runs/repaired_rtl.rst``). Two RTL changes followed.
The tracker keeps each tag's state in two bits with the quarantine interval's phase, which
removes the 512 ``tag_older`` registers, and the framer's field and address registers load
through two clock gates from a copy of ``read_hold`` of their own, which takes 145 loads off
the ``read_hold`` net, the worst global-route path of run J2. The fix of DR-49 came with them.
Runs V1 and V2 lay out that RTL with the flow of run J2.

2. Runs
=======

Each run cloned its commit, linked ``build/`` to an empty folder and ran the command below
with an empty HOME.

.. code-block:: text

   make signoff THREADS=4 ROUTE_THREADS=8 ROUTE_GATE=0 ROUTE_END_ITERATION=3

Run V1 took commit ``85472a0``. It reached the start of the detailed route in 1 hour 50
minutes and ended there, since the machine's session stopped. That RTL has a fault that the
bench then found: the prefetch queue's slot distance was taken in three bits, so a prefetched
tag in a slot below the head counted as allocated, and a sweep gave it a CmpErr. Four bench
runs failed (``CmpErr for tag a7fe of peer 0 that is owed no error completion`` in
``reset_traffic``). Commit ``ef1a9b3`` takes the distance in two bits, and the twelve runs
pass. Run V2 took commit ``d4dad44``, whose RTL is that of the later commits. Its detailed
route was stopped in its fourth pass, so that the work could land in time, and the GDS, the
sign-off and the ECO lane were not run.

3. Stages
=========

The table compares the two runs with run J2 and trial N3, which has the same flow and the RTL
of run L1.

==============================================  ===========  ===========  ===========  ===========
Figure                                          N3           J2           V1           V2
==============================================  ===========  ===========  ===========  ===========
Scan flops                                      n/a          24,551       24,043       24,043
Cell area after the scan swap (um2)             13,889.5     14,512.3     14,220.7     14,208.9
Placed setup WNS at SS (ps)                     -67.6        -76.0        -67.5        -285.3
Placed cells                                    n/a          122,372      119,609      119,777
Placed route overflow (tracks)                  n/a          24,880       n/a          10,132
Hold buffers in the clock stage                 993          3,370        2,675        602
Cells after the clock stage                     121,131      129,640      125,748      126,685
Setup WNS after the clock stage (ps)            -67.5        -276.5       -96.0        -354.4
Hold WNS after the clock stage (ps)             -59.9        -21.1        -28.7        -66.8
Route overflow after the tree (tracks)          5,168        109,959      29,524       32,344
M6 overflow after the tree (tracks)             2,662        34,847       13,571       14,315
Global route wire length (um)                   n/a          2,270,002    2,061,085    2,049,376
Setup WNS at global route (ps)                  -313.6       -498.3       -334.6       -470.2
Hold WNS at global route (ps)                   -75.5        -142.8       -96.0        -99.4
Router violations after pass 0, 1, 2            n/a          n/a          n/a          167,697,
                                                                                       107,570,
                                                                                       110,381
==============================================  ===========  ===========  ===========  ===========

The changes took the cell area after the scan swap 291 um2 below run J2's, to 58.1% of the
core against 59.4% (``make floorplan-check`` in ``make ci`` on a clean clone of commit
``6051fbb``, 70.3% placed). The overflow after the tree fell from 109,959 to about 30,000
tracks, most of it over the frame buffer, where J2 had 23,597 horizontal tracks over and V2 has
5,593. It is still five to six times trial N3's on the RTL before the repairs. The remaining
growth over that RTL is mostly the framer's 435 registers of DR-43, DR-46 and DR-47, which copy
96 address bits and 49 field bits through the issue, read and output stages, with smaller parts
in the scheduler and the restore path. The overflow summed by place for run V2 is below.

.. code-block:: text

   Place                    Horizontal   Vertical
   north_east                      427       3029
   over frame buffer              5593        871
   over replay1_low               1787         14
   over replay2_low               3114        324
   over replay3_low               2391        333
   overlap                        1397          7

Runs V1 and V2 differ only in the two-bit distance, but their placements differ. In run V2 the
framer's ``read_hold`` register stands far from its ``mac_tx_ready`` logic, behind ten wire
buffers, and the path from ``mac_tx_ready`` into it reads -285.3 ps placed. In run V1 the
same path was not the worst, and placement read -67.5 ps. Hold repair took 602 buffers in run
V2 against 2,675 in run V1. The cause of the difference was not traced.

.. image:: tag_state_route.png
   :width: 400
   :alt: Global route overflow of run V2 after the tree

4. Not done
===========

No layout of the present RTL has a finished detailed route, a GDS, a sign-off or an ECO. The
detailed route of run V2 left 110,381 violations after three passes. The overflow after the
tree stays above run L1's 6,674 tracks, so the layout is worse than that of the RTL before
the repairs. Moving the framer's field copies nearer the frame buffer's east edge, or giving
each replay bank half an address copy of its own, was not tried.
