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
