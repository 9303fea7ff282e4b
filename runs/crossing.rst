..
   ==========================================================================
   crossing.rst  Overflow after the tree, iterations and router passes
   ==========================================================================

============================================================================
Run record: crossings over the macros, overflow iterations and router passes
============================================================================

1. Cause
========

Run F6 (commit ``1fda998``, ``runs/wirelength.rst``, section 4) left its global route after
the tree 10,838 tracks over capacity, 5,592 of them on M6. Summed by place with
``scripts/congestion_by_region.py``, almost all of it is east-west overflow over the macros,
where M6 is the only horizontal layer open::

   Place                    Horizontal   Vertical
   over replay1_low               2485         14
   over frame buffer              1463        118
   over replay0_high              1462         42
   over replay2_low               1050          2
   north_east                      181        930
   south_west                      808         37
   overlap                         806          0

The congestion picture shows the same as a band from x = 100 to 130 um that runs the full
height of the core, the cut v4 of the cut budget, which the placed netlist fills to 66.2% of
its raw tracks. With the 0.25 of each layer kept back, 66.2% of the raw tracks is 88% of what
the global router may use, before the wiring of the cells on either side.

The global route's guides on M2, M4 and M6 name the nets that cross each macro east to west.
Over replay bank 1's low half, 170 nets run from the ``pt_in`` pins and 141 from the
pass-through's first stage to its second. Global placement had put 509 of the 576 first-stage
registers in channel 1 and 52 in channel 2, under the pins, where the crossing plan puts them
in the south-west corner. Over the frame buffer, 400 nets (each buffered segment counted)
lead into the framer's stage-3 registers at the east edge, and about 150 of those registers
take their data from the replay read multiplexers in channels 2 and 4. About 160 more lead to
or from the unpacker's capture registers, of which 117 of 576 stand in channels 1 and 2.

The region table plans the unpacker in the north-east corner, but only the fences of global
placement would hold it there, and the flow fences nothing. In run F6 1,164 of its 2,804
registers stand in the south-west corner, 454 in the overlap and the channels and 1,186 in
the north-east corner. The framer keeps 2,362 of its 2,503 registers there.

2. Trial T1: the pass-through's first stage fenced
===================================================

Trial T1 fenced the 576 first-stage registers for global placement in a strip of 68.0 by
5.4 um along the north edge of the south-west corner, under the ``pt_in`` pins, on run F6's
floorplan (commit ``3dc1ea1`` with the change). Trials B of ``runs/route_zero.rst`` and R2a of
``runs/route_rows.rst`` had fenced the same stage under the pins before the detailed placement
optimizer joined the flow, and T1 asked whether the optimizer changes their outcome. The strip held them at 57%, and 529 of them
stayed in the corner after legalization. The rest of the placement moved as well. The
unpacker's capture registers went from the north-east corner (278 of 576 in run F6) to the
south-west (326), and the placed wirelength grew by 10.1%::

   T1 placed route:  Total  5046585  2871786  56.91%  18 / 16 / 17863
   F6 placed route:  Total  5046319  2605030  51.62%  16 / 11 /  5477

The table gives the placed figures.

====================================  ==========  ==========
Figure                                F6          T1
====================================  ==========  ==========
Global placement wirelength (um)      1,088,975   1,157,867
Placed setup WNS at SS (ps)           -51.2       -110.7
Placed route overflow (tracks)        5,477       17,863
Placed route wirelength (um)          1,745,631   1,921,940
Overflow over the frame buffer        179         5,117
Overflow over the trackers            46          1,684
Overflow over replay1_low             2,061       1,906
====================================  ==========  ==========

The fence removed little over bank 1 and moved the overflow elsewhere, as in trials B and
R2a. The change was not committed, and the trial's clock stage was stopped.

3. Trials I10, I20 and I50: overflow iterations
================================================

The flow gives the global router five overflow iterations (``runs/route.rst``). Trials I10, I20
and I50 routed run F6's tree database again with 10, 20 and 50, at four and eight threads.
The router used about one core whatever the thread count, and each iteration took one to
four minutes, longer as the detours grew.

=========================  ==========  ==========  ==========  ==========
Figure                     F6 (5)      I10         I20         I50
=========================  ==========  ==========  ==========  ==========
Overflow (tracks)          10,838      8,650       29,289      9,636
M6 overflow                5,592       4,049       15,683      5,367
Wirelength (um)            1,888,370   1,948,697   2,177,618   2,162,101
Runtime (minutes)          5           17          59          196
=========================  ==========  ==========  ==========  ==========

Ten iterations take a fifth off the overflow at 3% more wire. From there the router detours
whole buses. Twenty iterations end with 2.7 times the overflow of five, and fifty end at
9,636 tracks with 14.5% more wire after more than three hours. The count does not converge
towards zero, so the flow keeps five.

4. Run D1: router passes on run F6
==================================

Run D1 ran the flow's detailed-route stage on run F6's global route (commit ``1fda998``) at
eight threads, with the route gate off and the last pass set to 14, as
``make gds ROUTE_GATE=0 ROUTE_END_ITERATION=14`` would run it::

   CTB_ROUTE_GATE=0 CTB_ROUTE_END_ITERATION=14 openroad -threads 8 flow/10_drt.tcl

Its first pass repeats run F6's to the count. The table gives the router's count after each
pass, the shorts among them and the pass's time.

======  ==========  ==========  ==========
Pass    Violations  Shorts      Minutes
======  ==========  ==========  ==========
0       116,310     24,197      23
1       63,020      13,221      25
2       64,722      13,471      20
3       36,050      9,264       20
4       29,502      7,973       14
5       25,433      7,029       11
6       23,393      6,539       12
7       21,767      6,103       12
8       20,600      5,815       15
9       19,360      5,366       25
10      16,725      4,347       35
======  ==========  ==========  ==========

Passes 0 to 10 took 3.5 hours in all and ended at 16,725 violations, 4,347 of them shorts.
From pass 4 on, the count fell by 5% to 14% a pass while the passes grew longer, to 35 minutes
for pass 10. The violations stand where the global route is over capacity, and the router has
few free tracks to move them to there. Of the 20,600 markers that the router wrote after
pass 8, 95.4% lie in the 5 um squares where run F6's global route is over capacity, and those
squares cover 24.3% of the die. The run was stopped during pass 11, since at that rate zero
was many long passes away. The router writes its database only at the end, so D1 left no
routed database, and run F6's one-pass route stays the one on disk.

5. Not done
===========

No change of this record reached the flow. The overflow left lies in the arrangement, in the
east-west crossings of the replay unit at cut v4 and of the framer's and unpacker's registers
that stand outside the north-east corner. Neither fence was tried for the framer's stage-3
registers or the unpacker's capture registers, and the cut budget's limit of 70% of raw
tracks was not compared with the global router's capacity at the 0.25 adjustment.
