..
   ==========================================================================
   route.rst  First global route and the outline that followed
   ==========================================================================

==========================================
Run record: first global route at 52%
==========================================

1. Run
======

Stage ``9_grt`` routed the clock tree database of ``runs/cts.rst`` (second
tree, commit ``2eb424f``, 136,627 cells after hold repair) on M2 to M7 at the
platform's adjustment of 0.25, with five overflow iterations and the
congestion allowed, so that the report is written. OpenROAD ran at 4
threads. The clock nets' double-spacing rules were taken off first, since an
earlier run with them spent its time dropping them one net at a time.

2. Result
=========

The router's final report on that run is below::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2        630945   587692      93.14%        21 /  2 / 148987
   M3        903946   834385      92.30%         2 / 36 / 123166
   M4        710469   695620      97.91%        18 /  2 / 147329
   M5        973079   767526      78.88%         2 / 13 /  63943
   M6        971145   902170      92.90%        12 /  2 / 101305
   M7        973494   583272      59.92%         2 / 15 /  36412
   Total    5163078  4370665      84.65%        57 / 70 / 621142
   Total wirelength: 2859574 um, routed nets 140286, runtime 00:09:27

The overflow, summed over tiles of 15 um, is worst in the east strip beside
the MAC pins (up to 6,414 in one tile, from 0 to 75 um in height), next in
the north margin over the replay columns (up to 2,649), and at the mouths of
the first replay channel (up to 2,473). The east strip is 13.8 um wide and
holds the framer and 40% of the frame writer, whose 512-bit buses meet the
MAC ports there. The first run with 0.45 on M2 and 0.35 on M3 had spent
about 2 minutes on each of its overflow iterations and was stopped at the
sixth of 30.

3. Fix
======

No router setting removes an overflow of 12% of all tracks. The target
utilization was recomputed at 40%. Since the macros fix most of the core,
the die grows from 269.946 x 207.630 um to about 287 x 221 um (13% more
area), and the east strip widens to 17.7 um. On the ``2eb424f`` replay RTL
with the new remap and restore units, global placement's overflow estimate
fell from 6.72% of the tiles to 2.47%.

The full pass on commit ``84a57f2`` (``runs/final.rst``) then routed at
40%, with the same router settings, 135,268 cells after hold repair and five
overflow iterations. Its report is below::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2        840418   489260      58.22%         7 /  1 /  26668
   M3       1169543   798227      68.25%         1 /  7 /  14911
   M4        918764   619031      67.38%         8 /  1 /  38787
   M5       1181769   803281      67.97%         1 /  6 /  18961
   M6       1104818   828085      74.95%        11 /  1 /  57411
   M7       1110158   626231      56.41%         1 /  6 /  12604
   Total    6325470  4164115      65.83%        29 / 22 / 169342
   Total wirelength: 2750085 um, routed nets 138888, runtime 00:10:16

=================================  ===================  ===================
Figure                             52% (``2eb424f``)    40% (``84a57f2``)
=================================  ===================  ===================
Die (um)                           269.946 x 207.630    286.794 x 220.590
East strip width                   13.8 um              17.7 um
Global placement overflow          6.72% of tiles       2.79% of tiles
Global route usage                 84.65%               65.83%
Global route overflow (tracks)     621,142              169,342
Worst 15 um tile                   6,414 (east strip)   1,806 (channel A)
=================================  ===================  ===================

At 40% the east strip and the north margin are nearly clear. What is left
lies in the two channels between the replay columns, over their whole
height (up to 1,806 in a tile of channel A, between 120 and 165 um, and up
to 887 in channel B). Each channel is 14.7 um wide with its keep-outs, holds
30% of the replay unit at 59.7% and faces the pins of four macros. The next
fix is wider channels (``channel_width``), which the region table allows at
the cost of die width.

4. Not checked
==============

The channels between the replay columns keep their
least width (14.7 um with keep-outs) at 59.7% utilization, and their mouths
were not widened. A detailed route of the 52% database was started and
stopped during pin access after 25 minutes, so no detailed routing figure
exists for it.

===============================================
Run record: routing capacity of the second pass
===============================================

5. Runs
=======

Global routing was judged on placed databases before any tree, by a
scratch copy of the stage's first route (five overflow iterations,
congestion allowed) with OpenROAD at 3 or 4 threads. The placed database of
commit ``1a8f19e`` served as the base. Two more were placed with wider
channels between the replay columns (``channel_width`` 18 um in place of
12) and with a lower placement density (0.52 in place of 0.62). The die
stays 287.820 x 221.400 um in all of them.

6. Cause and fix
================

On the base, 19,881 of the 23,405 overflowed tracks in the report were
horizontal, and nearly all of them lay over the replay columns, most over
the double column of banks 1 and 2. The macros block M1 to M4, so M6 is the
only signal layer that crosses a column from west to east, and the
transmit and receive buses and the replay read data all cross there. Wider
channels did not help. They narrowed the west, middle and east regions,
and overflow rose. A lower density helped a little and cost placed setup
slack. Keeping back less of M4 to M7 for the detailed router helped most.
These layers carry no standard-cell pins, and the platform's 0.25 is sized
for pin access. The flow now keeps back 0.15 of M4 and M5 and 0.10 of M6
and M7, and the channel width and density stay as frozen.

====================  =======  =======  ===========  ============  ==========
Placement             Channel  Density  Adjustments  Overflow      Setup WNS
====================  =======  =======  ===========  ============  ==========
Base (``1a8f19e``)    12 um    0.62     0.25         62,603        -8.9 ps
Wide channels         18 um    0.62     0.25         81,277        -86.8 ps
Wide, sparse          18 um    0.52     0.25         53,525        -61.0 ps
Wide, sparse          18 um    0.52     lowered      6,742         -61.0 ps
Base (``1a8f19e``)    12 um    0.62     lowered      5,632         -8.9 ps
====================  =======  =======  ===========  ============  ==========

A placement at 12 um and density 0.52 came to -73.2 ps of setup and was
not routed.

7. Second pass
==============

The stage then routed the clock tree database of ``runs/cts.rst``, section
6 (131,076 cells, 18,608 more than at placement), at 8 threads. The
overflow rose from 5,632 tracks on the placed design to 41,033. The report
follows::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2        840200   377984      44.99%         7 /  1 /   6670
   M3       1169543   656698      56.15%         1 / 10 /   3813
   M4       1022061   482504      47.21%         8 /  2 /   8606
   M5       1338778   697020      52.06%         1 /  8 /   3433
   M6       1440470   846857      58.79%         8 /  1 /  16310
   M7       1454654   485107      33.35%         1 /  8 /   2201
   Total    7265706  3546170      48.81%        26 / 30 /  41033
   Total wirelength: 2328701 um, routed nets 134652, runtime 00:05:24

Over tiles of 30 um, the worst tile (7,747 tracks) lies at the north end of
the second replay channel, between 210 and 240 um across and 180 and 210 um
up, and the rest along both replay channels. The hold buffers at the replay
macros' write data pins (``runs/cts.rst``, section 6) sit in those
channels. The detailed router started on this database at 14 threads and
did not converge, so it was stopped in its fourth pass. The first three
passes took 15, 19 and 19 minutes and ended as below::

   [INFO DRT-0199]   Number of violations = 232825.
   [INFO DRT-0199]   Number of violations = 194437.
   [INFO DRT-0199]   Number of violations = 203513.

The clock stage was then run again with the repeater branch and the delay
cells of ``runs/cts.rst``, sections 7 and 8. On that database (122,552
cells) the global route left 31,890 tracks over capacity after five
iterations, against 41,033 before, with a total wirelength of 2,241,726 um
against 2,328,701 um. The worst 30 um tile (8,801 tracks) is still the north
end of the second replay channel. A run with thirty overflow iterations was
stopped in its eleventh after 22 minutes, since each iteration took 1.5 to
2.5 minutes on one thread, and the pass went on with five.
