..
   ==========================================================================
   route_zero.rst  Placed global route of the staggered rows
   ==========================================================================

=====================================================
Run record: placed global route of the staggered rows
=====================================================

1. Cause
========

The staggered rows (``runs/arrangement.rst``) were placed and globally routed with the RTL of
the macro rows (commit ``8829675``, 96,126 cells and 13,120.4 um2 after the scan swap). The
route kept 44,954 tracks over capacity at the platform's 0.25 adjustment on every layer, 21,804
of them on M6 and 10,552 on M4. Summed by place, the overflow lies in two areas.

* North-west. Channel 1 and the macros beside it (banks 0 and 1, low halves) held 18,036
  tracks, 9,595 of them horizontal over bank 1. The channel's write and read buses leave it
  eastward on M6 over the macros, and the ``pt_in`` pins stand over the same two macros, so
  the pass-through bus also crosses them.
* A column at x 100 to 140 um from the south edge to the north row, over bank 0's high half
  (3,121 horizontal), bank 2's low half (3,488) and the overlap (1,347). The cut at x 127 um
  carried 2,824 nets against 3,689 open tracks (76.6%), 1,701 of them from the replay unit.

The aim is zero overflow with placed setup within 50 ps at SS, with the outline, the function,
``PEERS`` and the 0.25 adjustment unchanged.

2. Runs
=======

Each trial is the flow of commit ``8829675`` with one change, on the synthesized netlist of
that commit, built to placement and routed with the floorplan's scripts::

   make place route-placed cut-budget CTB_BUILD=/var/cache/ctb/explore/<trial>/build/ctb THREADS=2

Global placement ran at two threads, except in trials C, F, G and I (one thread), and the
repair stages at one. The base run is the commit itself. Its setup repair at placement
stopped with an assertion in the database's journal (``odb::dbDatabase::commitEco`` under
``rsz::Resizer::journalEnd``, after the first iteration at -559.8 ps), and a build of the same
commit at six threads stopped at the same point. Its global route was therefore taken on the
database after electrical repair (``7_repair.odb``) with ``scripts/route_placed.tcl`` and
``scripts/cut_budget.tcl``, so its row gives the repair stage's slack.

The table below gives each trial's placed figures and its global route. Overflow is the global
router's total of overflowed tracks, GPL % is the share of tiles over capacity in global
placement's own estimate, and the worst cut is the cut of ``reports/cut_budget.txt`` with the
highest use over the whole core.

====  =================================================  ========  ========  =======  ========  =====  ========  ===========
Run   Change                                             WNS ps    TNS ns    Cells    Area um2  GPL %  Overflow  Worst cut
====  =================================================  ========  ========  =======  ========  =====  ========  ===========
Base  none                                               -559.8 r  -405.9 r  111,737  16,737.4  1.66   44,954    v5 76.6%
A     replay control fenced at x 39 to 141 um            -520.0    -33.12    112,659  16,822.3  3.20   100,457   v3 104.9%
B     pass-through stage 1 fenced under its pins         -190.7    -77.70    112,738  16,749.8  3.74   168,862   v3 89.3%
C     M6 over the replay macros sized to their current   -307.0    -87.01    111,167  16,717.6  1.57   45,269    v5 73.6%
D     replay control less tables and write path fenced   -257.4    -62.13    111,584  16,726.9  1.72   56,094    v3 95.2%
      in the gap, x 100 to 176 um
E     pass-through pins over the north-east corner       -673.8    -61.14    111,293  16,660.9  3.32   74,146    v3 87.6%
F     channel 1 widened to 16.4 um                       -305.4    -28.02    111,371  16,706.5  2.16   31,970    v3 97.4%
G     C and D together                                   -309.9    -38.25    111,617  16,724.7  1.66   50,064    v3 93.7%
H     pass-through pins over the overlap, both stages    -438.3    -165.93   112,456  16,711.2  5.95   235,635   v5 96.0%
      fenced in the gap
I     F and H together                                   -259.7    -91.63    111,561  16,630.3  6.10   118,183   v3 105.7%
====  =================================================  ========  ========  =======  ========  =====  ========  ===========

r After electrical repair. The base run's setup repair did not finish.

The table below gives the overflow of each run by layer.

====  ========  ========  ========  ========  ========  ========
Run   M2        M3        M4        M5        M6        M7
====  ========  ========  ========  ========  ========  ========
Base  4,131     1,807     10,552    3,944     21,804    2,716
A     18,254    8,991     22,699    9,576     34,312    6,625
B     28,342    21,278    39,668    20,978    47,717    10,879
C     3,983     2,140     8,877     5,780     21,170    3,319
D     5,791     2,926     12,637    9,000     19,984    5,756
E     15,366    5,495     22,503    5,220     22,968    2,594
F     5,624     1,772     8,773     1,697     12,826    1,278
G     5,171     2,922     10,926    7,801     18,290    4,954
H     50,887    34,494    55,775    21,638    61,017    11,824
I     21,651    9,109     36,995    6,521     39,766    4,141
====  ========  ========  ========  ========  ========  ========

3. Trials
=========

A. The replay control (the replay unit without its issue entries and bank wrappers, 3,838.4
um2) was fenced in one rectangle at x 38.9 to 141.3 um and y 49.7 to 118.8 um (core), 66.6%
full at synthesis, the corner's fill. The rectangle is the largest that holds it at that fill
without covering a channel, so it spans the south-west corner's east half and the west part of
the overlap. The fence kept the other south-west units out of that area, and they went to the
corner's west strip and its south edge, and channel 3 took 5,343 vertical tracks over capacity.
The cut at x 64 um rose to 4,972 nets (104.9%), 2,433 of them from the replay unit, and
overflow rose to 100,457. The worst path, ``oldest`` to ``frame_replay`` inside the replay
control, had 20 levels and -520.0 ps. The variant with the counters left free was not run,
because the counters are 244.2 um2 of the 3,838.4 and the cause lay in the fence's size.

B. The 576 first-stage registers of the pass-through were fenced in a band 6.5 um tall under
the ``pt_in`` pins (x 0 to 79.9 um, 47.7% full), so that the bus would cross the north row
straight down. The second stage stayed at the ``pt_out`` pins on the south edge, so 576 nets
ran about 100 um through the south-west corner, which took 13,789 vertical tracks over capacity
there. Overflow rose to 168,862.

C. The core's M6 pairs (0.288 um at 10.8 um) crossed the replay macros. A second macro grid for
the replay macros draws its own M6 pairs, 0.160 um at 21.6 um, joined to M7, which takes the
core pairs off the macros (8 and 9 shapes per net over bank 1's low half became 4). M6
resources rose by 2.1% (971,042 to 991,898 tracks). The route ended at 45,269, the same as the
base within the spread between placements. When the one macro grid drew the narrow pairs over
every macro, a tracker macro's VDD pins lost their connection (PSM-0069), since a macro 8.4 um
wide meets no M7 strap of its net, so only the replay macros get them. The change is not kept,
and its static drop was not estimated.

D. The replay control without the next-page table, the read groups and the write path (1,510.8
um2) was fenced in the gap between the rows, x 99.8 to 176.3 um (65.4% full). The column over
the overlap cleared (the cut at x 127 um fell to 2,126 nets, 57.6%), but the next-page table
and the write path, left free, settled west of the fence (their registers at a median x of 63.5
and 41.5 um), where the cut at x 64 um reached 95.2% and the south-west corner's east part
overflowed. Overflow was 56,094.

E. The pass-through pins moved over the north-east corner (``pt_in`` on the north edge at x 162
to 266 um, ``pt_out`` on the south edge at x 160 to 266 um) and its units to that corner's row
of the region table. Channel 1 and its macros fell from 18,036 to 47 tracks over capacity,
which shows that the pass-through bus caused most of the north-west overflow. The same pattern
moved to the frame buffer. The first-stage registers went to the top of the frame buffer's
channel near the pins (median x 198.1 um, y 194.7 um), and 20,117 horizontal tracks over the
frame buffer and 7,150 vertical in the corner were over capacity. Overflow was 74,146. The
scheduler spread over the corner (x 190 to 244 um), and its credit count path reached -673.8 ps
with 12 to 23 fF on most of its 20 stages.

F. Channel 1 was widened from 12.1 to 16.4 um. Banks 1 to 3 of the north row move 4.32 um east
for channel 1 and the frame buffer the same, which narrows the north-east corner's east strip
to 17.1 um and fills the corner to 70.0% at synthesis (from 64.0%). Channel 1 and its macros
fell from 18,036 to 7,595 tracks over capacity, bank 2's low half from 3,539 to 443, and the
total to 31,970. The frame buffer took 4,200 (from 224, mostly horizontal) and the north-east
corner 2,524 (from 246, mostly vertical in the frame buffer's channel). The arrangement in the
flow takes this change.

G. Trials C and D together confirm D. The overlap's column cleared (bank 0's high half 7 tracks
over capacity against 3,121 in the base, bank 2's low half 200 against 3,539, the cut at x 127
um 53.5%), while channel 1 and its macros rose to 27,469, the cut at x 64 um was at 93.7%, and
the total ended at 50,064.

H. Trial E showed that the first-stage registers go to the channel nearest the ``pt_in`` pins.
In H the pins stand over the two macros on each side of the overlap, away from every channel
(``pt_in`` at x 82 to 113 and 127.5 to 158.5 um over banks 2 and 3 of the north row, ``pt_out``
at x 111 to 142.5 and 156.5 to 188 um under banks 0 and 1 of the south row), and both stages
are fenced in a band of the gap between them (x 78.6 to 186.2 um, y 96.1 to 108.0 um, 37.7%
full), so that the bus crosses each row straight on M5 and M7. Both stages stayed in the band
(registers at y 100 to 110 um), and channel 1 and its macros held 197 tracks over capacity. The
band kept 1,278 um2 of the gap from the other units, global placement ended with 5.95% of its
tiles over capacity, and the overflow spread over the whole south-west corner (18,998
vertical), the channels of the south row and the north-east corner. The total was 235,635.

I. Trials F and H together. Both stages stayed in the band (registers at y 99 to 110 um), and
channel 1 and its macros held 1,773 tracks over capacity. The band kept 1,278 um2 of the gap
from the other units, global placement ended with 6.10% of its tiles over capacity, and the
overflow spread to the south-west corner's south-west part (6,703 vertical), under banks 0 and
1 of the south row, and to the north-east corner's east strip, which F narrows to 17.1 um
(4,751 vertical in the corner). The total was 118,183.

Of the nine runs only F lowered the overflow, and the flow takes it. The others locate the rest
of it. The pass-through bus with its first stage in the channel nearest its pins causes most of
the north-west overflow (E), and the replay control across the overlap causes the column there
(D and G). A fence that keeps other cells out of a large part of a corner or of the gap moves
the overflow to where those cells go (A, B, D, H and I).

``runs/route_zero_base.png`` and ``runs/route_zero_channel.png`` are the congestion pictures
of the base run and of trial F, drawn by ``scripts/congestion_image.py`` from each run's
congestion report.

4. Failed or not checked
========================

No trial reached zero overflow, and no placed setup came within 50 ps at SS (-190.7 to -673.8
ps). Every placement was run once, and the worst paths of most trials lie outside what the
trial changed, so differences in placed setup of that size are not put down to a change. The
worst placed paths of most trials run from the replay unit's bank select (``d_bank``) and frame
kind registers to the framer's ``o_data`` and ``s1_entry`` registers, 20 to 31 levels through
the read multiplexers, whose low half gathers the read data of channels 1 and 2. The static
drop (``make ir-estimate``) was not run, because the trial that changed the grid was not kept.
The floorplan check (``scripts/floorplan_check``) on trial F's placed database passes every
item but utilization, which is 53.7% after the scan swap against the planned 52% on every
arrangement of this netlist, and the placement check of ``make ci``
(``scripts/check_place_reports.tcl``) passes on it. ``make ci`` itself was not run on this
change. The base run's setup repair at placement stops with the assertion above. From commit
``954efe7`` on, every setup repair of the flow skips buffer removal, and with it the same repair
ends (``runs/arrangement.rst``, section 5).