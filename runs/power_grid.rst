..
   ==========================================================================
   power_grid.rst  Power grid sized against the static drop
   ==========================================================================

==========================
Run record: power grid
==========================

1. Cause
========

The sign-off of the second pass (frozen RTL ``1a8f19e``, die 287.820 x 221.400 um) measured a
static drop of 45.4 mV (6.48%) on VDD and 38.3 mV (5.47%) on VSS against 3%, at 214.8 mW
fed over 13 M9 pin shapes per net::

   Net              : VDD
   Total power      : 2.15e-01 W
   Worstcase IR drop: 4.54e-02 V
   Percentage drop  : 6.48 %

The worst VDD point was a buffer at (269.2, 96.4) in the east strip and the worst VSS point an
input buffer at (146.7, 218.7) in the north margin. The analysis was run again on the routed
database with the sign-off's sources and instance power, once for each group of layers with
its resistance divided by 10,000. The worst VDD drop fell as follows.

================================= ============== ==============
Layers shorted                    Worst (mV)     Removed (mV)
================================= ============== ==============
none                              45.4           0
M6                                30.0           15.4
M3                                33.7           11.7
M7                                38.6           6.8
V3, V4 and V5                     41.1           4.3
M1, M2 and V1                     41.5           3.9
M8                                43.1           2.3
M4 and M5                         43.6           1.8
V2                                44.8           0.6
V6                                44.9           0.5
V7                                44.9           0.5
V8                                45.2           0.2
================================= ============== ==============

The drop lay in the straps below M8 and followed the density of the cells: M6 spans of 21.6 um
between M7 straps and M3 spans of 10.8 um between M6 straps, under up to 14.1 uA/um2 in
channel A and 9.0 uA/um2 in the east strip (10.8 um squares, against 1.6 uA/um2 over the
core). The pins and the M8 and M9 mesh were not the cause, and the replay macros' own supply
pins sat at 11 to 13 mV.

2. Fix
======

Each candidate grid was built by the flow's grid commands on the second pass's clock-tree
database (``8_cts.odb``, placed, not routed), after its own grid was removed, and analysed with
the sign-off's sheet resistances, sources and instance power. The table gives the worst drop
of each.

======================================================== ============ ============
Grid                                                     VDD (mV)     VSS (mV)
======================================================== ============ ============
Second pass (M3 0.09 at 5.4, M7 to M9 at 21.6)           45.9         38.5
A: M7, M8 and M9 at 10.8, M3 0.162 at 5.4                18.7         26.8
B: as A, M3 0.234 at 5.4                                 17.0         not run
C: as A, M7 0.288 at 5.4                                 19.4         not run
D: as A, M3 0.09 at 2.7                                  16.5         24.6
E: as D, an M6 pair beside the replay columns' ends      15.7         23.5
F: as D, core straps 0.54 um from the macros             16.4         16.4
G: as F, an M6 pair along the north core edge            15.7         12.5
======================================================== ============ ============

Grid A took M6 from a 21.6 um to a 10.8 um span with no new M6 strap. The layer analysis
repeated on A left the rails (4.3 mV) and M3 (4.9 mV) as the largest shares at channel A, so
D halved the M3 pitch, which also halves the span of the rails. A narrower M7 at a finer pitch
(C) was worse than A. Wider M3 straps at 5.4 um (B) gained less than D at a lower track cost
per strap but left the rails' span.

On VSS the worst point of A and D was a clock buffer at (190.4, 33.5), in the last row under
replay bank 1, 23 mV below its neighbours one row lower. The core straps stopped at the macro
grid's halo of 1.08 um, which is the foot of that row, so the rail on top of it met no M3
strap and its cells drew current along the rail. An M6 pair beside the macros (E) did not
reach that rail. With the core straps stopped 0.54 um from the macros (F) the rail has its
vias and the VSS drop equals the VDD drop.

The worst point of F was then the row of pass-through input buffers under the north edge,
8.9 um above the last M6 pair, which the pairs counted from the south edge leave there. G adds
a pair one row inside the north edge. Grid G is the one in the flow, and G's figures come from
the flow's own scripts (section 3).

3. Result
=========

The flow's power grid stage (``flow/4_pdn.tcl`` with the settings of this change) was run on
the second pass's clock-tree database with its grid removed, and ``scripts/ir_estimate.tcl``
(``make ir-estimate``) analysed the result with the instance power of the second pass's
sign-off, which gave the lines below. The same script on the unchanged clock-tree database
gives the figures before in the table::

   cells        70.4 mW (0 cells at the mean density of 3.88 uW/um2, scaled by 1.000)
   macros       144.4 mW
   VDD   26 pin shapes, worst drop 15.7 mV (2.24%) at wire14236 at (151.1460, 141.2100)
   VSS   26 pin shapes, worst drop 12.5 mV (1.79%) at u_rx_restore.g_tracker\[0\].u_tracker.u_macro at (40.9000, 161.2800)

=================================== ==================== ====================
Figure                              Second pass grid     This grid
=================================== ==================== ====================
Supply pin shapes per net           13                   26
VDD worst drop, tree stage (mV)     45.9 (6.56%)         15.7 (2.24%)
VSS worst drop, tree stage (mV)     38.5 (5.50%)         12.5 (1.79%)
VDD worst drop, placement (mV)      not run              18.4 (2.63%)
VSS worst drop, placement (mV)      not run              13.6 (1.94%)
VDD worst drop, routed sign-off     45.4 (6.48%)         not run
VSS worst drop, routed sign-off     38.3 (5.47%)         not run
M6 tracks taken per 10.8 um         12 of 169            12 of 169, and 12 on the north edge
M7 tracks taken per 10.8 um         10 of 169            20 of 169
M3 tracks taken per 2.7 um          4 of 75              8 of 75
=================================== ==================== ====================

The placement rows come from the second pass's placed database (``7_place.odb``), run the
same way. It lacks the clock tree and the hold buffers, so the script spreads their power
(a scale of 1.265 on every cell) over the cells in proportion to each cell's own. That reads
2.7 mV above the tree stage at the same point, because the cells of channel A then take a
share of the clock power that they do not draw, so the figure at placement errs high::

   cells        70.4 mW (5 cells at the mean density of 3.40 uW/um2, scaled by 1.265)
   VDD   26 pin shapes, worst drop 18.4 mV (2.63%) at wire14236 at (151.1460, 141.2100)

The worst VDD point is now at the east edge of channel A, beside replay bank 1, and the worst
VSS point a tracker macro. Fed only at 1.6 um squares every 21.6 um along each M9 pin, as chip
integration connects them at its widest pitch, grid G drops 18.1 mV (2.58%) on VDD. That run
was made like those of section 2 on the database of grid G, and its extra 2.4 mV lies in the
chip's share.

The grid stage was also run on a placed database of the closure's outline at 52% (die about
270.3 x 207.9 um, a floorplan still in progress, its own grid removed). Both nets pass the
grid check with every supply pin connected, with 24 (VDD) and 25 (VSS) pin shapes. The
estimate there, with the second pass's instance power and 938 cells at the mean density::

   cells        70.4 mW (938 cells at the mean density of 3.43 uW/um2, scaled by 1.249)
   VDD   24 pin shapes, worst drop 15.1 mV (2.15%) at u_rx_restore.g_tracker\[1\].u_tracker.u_macro at (32.2600, 120.6240)
   VSS   25 pin shapes, worst drop 13.1 mV (1.88%) at u_rx_restore.g_tracker\[2\].u_tracker.u_macro at (32.2600, 85.6800)

Grid F read 17.7 mV (VDD) and 18.6 mV (VSS) there, at the input buffers under the north
edge.

4. Not done
===========

The drop was measured on the 52% outline only at placement, on an arrangement that may still
change, and not on a routed layout, so ``ctb:ir`` stays open. The sign-off's ir group was tried on the placed database
with the new grid (``signoff run --only ir`` on a copy of the configuration whose layout is
that database). It cannot serve before routing: its power run needs extracted parasitics and
stopped with ``extraction found no routed net`` after 413 s, so the figures above come from
the project's own script. The analysis above runs on a clock-tree database whose
instance power comes from the routed second pass. It gives no wire or via of the signal
routing, and the sign-off feeds each net over the full length of its M9 pins, so the chip's
drop to those pins is not in any figure here. The extra M3 and M7 straps were not routed, so
their cost in overflow is the track count above and no more. No check of current density was
made, since the kit gives no limit.


5. Grid between
===============

On the closure floorplan the placed global route overflowed by 186,296
tracks with grid G, against 121,442 on the halves run before grid G and the
closure RTL (floorplan run record, section 10). The routed drop of the
closure run then came to 1.95% on VDD and 1.78% on VSS against the
specification's 3% per rail, so the grid had room to give tracks back. This
trial keeps grid G and sets its M3 straps to 0.162 um at a 5.4 um pitch,
the M3 line of the power grid settings being ``M3 0.162 0.36 5.4 1.0``.

The width is grid A's, the one width at 5.4 um whose drop section 2 gives
on both nets. A pair of 0.162 um straps takes 12 of the 150 M3 tracks in
5.4 um (8.0%, against 10.7% for grid G), and one pair per 5.4 um halves the
via stacks from M3 to M6, whose pads sit on M4 and M5. Grid B's 0.234 um
would take 16 tracks, as many as grid G, and keep only the via saving.

The trial was built by ``make place``, ``make route-placed`` and
``make ir-estimate`` from the closure run's synthesized netlist, with
OpenROAD at 4 threads in placement. Grid G was placed again the same way
at 4 threads in place of the closure run's 8 and gave the closure run's
placement to the last figure, so the closure run's placed figures serve as
the before column. Both drop estimates use the instance power of the
closure layout's sign-off, and the closure run's placed database was
analysed by the same script. The trial's lines are below::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        633747   402385      63.49%     10 /  1 / 28414
   M3        885038   654751      73.98%      1 / 11 / 13430
   M4        716017   494035      69.00%     10 /  1 / 50732
   M5        971368   613478      63.16%      2 /  8 / 10092
   M6        971259   733293      75.50%     10 /  1 / 40188
   M7        921856   389305      42.23%      2 /  5 /  3697
   Total    5099285  3287247      64.46%     35 / 27 / 146553

   cells        72.2 mW (798 cells at the mean density of 3.48 uW/um2, scaled by 1.254)
   macros       144.4 mW
   VDD   24 pin shapes, worst drop 16.0 mV (2.28%) at gain9320 at (69.2820, 78.0300)
   VSS   25 pin shapes, worst drop 15.0 mV (2.14%) at _106044_ at (69.1740, 160.3800)

The overflow fell by 21%, and on every layer but M6. The router's M3
resource grew by only 20,070 tracks, while M2 lost 9,543 tracks of
overflow with its resource nearly unchanged, so part of the gain comes from the
placement, which global placement's routability loop changed with the grid
(inflation of 13.87% against 11.65%). To separate the two, each placed
database had its grid removed and the other grid built by the flow's grid
commands, as in section 2, and was then routed by the script of
``make route-placed`` and analysed by that of ``make ir-estimate``. The
table below gives the overflow and the worst drop of the four pairs.

======================  ====================  ====================
Placement               Grid G                M3 at 5.4 um
======================  ====================  ====================
Overflow, closure run   186,296               182,662
Overflow, trial         168,495               146,553
VDD drop, closure run   15.4 mV (2.20%)       16.8 mV (2.40%)
VDD drop, trial         12.8 mV (1.83%)       16.0 mV (2.28%)
VSS drop, closure run   14.8 mV (2.11%)       15.1 mV (2.16%)
VSS drop, trial         12.5 mV (1.78%)       15.0 mV (2.14%)
======================  ====================  ====================

On one placement the wider pitch saves 3,634 tracks (2.0%) on the closure
run's and 21,942 (13.0%) on the trial's, and on one grid the trial's
placement saves 17,801 and 36,109 tracks. Taken over both orders, the
grid gives about 12,800 of the 39,743 tracks and the placement about
27,000. The grid's saving changes sixfold between two placements, so one
placement of each grid measures it poorly. The wider pitch costs 1.4 to
3.2 mV on VDD on one placement, and every pair stays within 3%.

Against the closure run, the sums by region of the first 20,000
overflowed tiles (``scripts/congestion_by_region.py``) show the vertical
overflow of the west strip falling from 6,748 to 464 tracks, of the middle region from
10,112 to 8,591 and of channel A from 7,732 to 6,574. The horizontal
overflow over the inner replay columns rose from 8,720 to 9,762 and that of
the north margin fell from 8,677 to 6,847. What remains is mostly the
east-west demand on M4 and M6 over the replay block and in the north
margin, which the M3 pitch does not reach. The trial's congestion picture
is ``runs/power_grid_route_between.png``, drawn by
``scripts/congestion_image.py`` from its congestion report.

Placed setup is worse by 26.4 ps on the same worst path as the closure run
(``oldest`` to ``retry_timer_zero``), and the replay control's
``flush_pending`` paths to ``retry_count`` and ``retry_limit`` follow at
-183.5 to -171.5 ps, as in split runs A and C of the floorplan record. Both
grids miss the -50 ps rule at placement. The worst VDD point moved from
the east edge of channel A (135.3, 120.2) to the middle region beside the
frame buffer column, 0.6 mV higher. On the closure layout the estimate at
placement read 2.20% against the routed sign-off's 1.95%.

The table below compares grid G of the closure run with this trial. Timing
is placed setup at SS and the overflow that of the placed global route.

================================  ====================  ====================
Figure                            Grid G, closure run   M3 at 5.4 um
================================  ====================  ====================
M3 straps                         0.090 um at 2.7 um    0.162 um at 5.4 um
M3 tracks taken per 5.4 um        16 of 150             12 of 150
Setup WNS                         -173.3 ps             -199.7 ps
Setup TNS                         -1.11 ns              -3.21 ns
Cells                             109,238               109,695
Overflow M2                       37,957                28,414
Overflow M3                       25,828                13,430
Overflow M4                       60,943                50,732
Overflow M5                       16,241                10,092
Overflow M6                       38,439                40,188
Overflow M7                       6,888                 3,697
Overflow total                    186,296               146,553
Wirelength (um)                   2,180,531             2,165,559
VDD drop at placement             15.4 mV (2.20%)       16.0 mV (2.28%)
VSS drop at placement             14.8 mV (2.11%)       15.0 mV (2.14%)
VDD drop, routed sign-off         1.95%                 not run
VSS drop, routed sign-off         1.78%                 not run
================================  ====================  ====================

The flow's setting stays grid G. The trial built no clock tree and no
route after one, and neither a detailed route nor the sign-off's drop
analysis ran on it, so its routed drop is not known. Each grid was placed
once, and the four cross pairs were built outside make, like the grids of
section 2. The trial's drop estimate gives 798 cells that the closure layout
lacks its mean power density, and no check of current density was made.
The congestion sums by region are partial, because the report holds only
the first 20,000 overflowed tiles.
