..
   ==========================================================================
   north_east.rst  Runs U3 to U9, the present RTL and its overflow
   ==========================================================================

========================================================================
Run record: runs U3 to U9, the present RTL and the cause of its overflow
========================================================================

1. Purpose
==========

Run V2 took the present RTL to three detailed-route passes and stopped there, so it had no
GDS and no sign-off (``runs/tag_state.rst``). Its placed route ended 10,132 tracks over
capacity, against 3,028 for the RTL of run L1 in run F8. That record named the framer's field
and address copies of DR-43, DR-46 and DR-47 as the cause without a trial that separated them
from the other repairs. These runs finish the layout of the present RTL as far as the session
allows and measure which change carries the added demand.

2. Runs
=======

Each trial changed the present RTL and flow as the table gives, in a clone whose ``build/``
was linked to a folder of its own, and ran with an empty HOME. The trials on the present RTL
reused run V2's synthesis, whose inputs are the same, and ran the stages from the floorplan on.
Trials U5 and U6 ran from synthesis. The trial commits are not kept. Run U3 took commit
``ecfd3d7``, whose RTL and flow are those of run V2.

=====  ===================================================================  ====================
Run    Change against the present RTL and flow                              Command
=====  ===================================================================  ====================
U3     none, run V2's database from global route on                         ``make signoff``
U4     framer's issue and read copies ruled into the rows' overlap, and     ``make route-placed``
       the overlap fenced
U5     framer of commit ``8bcb4e7`` (before DR-43, DR-46 and DR-47)         ``make route-placed``
U6     whole RTL of commit ``8bcb4e7``                                      ``make route-placed``
U8     framer's three copies ruled into a region of the overlap's east      ``make route-placed``
       half (core x 135 to 162 um), which alone is fenced
U9     unpacker's two capture stages ruled into the frame buffer's pin      ``make route-placed``
       channel (core x 196.33 to 210.17 um), which alone is fenced
=====  ===================================================================  ====================

The trials ran with ``THREADS=4``. Run U3 ran ``make signoff THREADS=4 ROUTE_THREADS=8
ROUTE_GATE=0 ROUTE_END_ITERATION=1`` in a build that started as a copy of run V2's, so the
stages up to global route were found current and only the detailed route and the stages after
it ran. Trials U1 and U2, which only ruled the framer's copies into the overlap, were stopped in
the placement repair, because the flow fences no region and their global placements equalled
run V2's.

3. Where the demand comes from
==============================

Trials U5 and U6 separate the framer's change from the other repairs. The table compares
them with run V2 at global placement and at the placed route.

==============================================  ============  ============  ============
Figure                                          U6            U5            V2
==============================================  ============  ============  ============
Cell area after the scan swap (um2)             13,889.5      14,037.8      14,208.9
Global placement tiles over capacity            0.96%         1.03%         1.51%
Global placement wire length (um)               1,087,671     1,089,693     1,105,718
Buffers of the placement repair                 7,997         8,190         9,507
Placed cells                                    115,048       117,041       119,777
Placed cell area (um2)                          16,651.3      16,852.1      17,196.6
Placed setup WNS at SS (ps)                     -67.6         -137.4        -285.3
Placed route overflow (tracks)                  3,664         5,886         10,132
Placed route wire length (um)                   1,771,784     1,817,573     1,889,440
Over the frame buffer, horizontal / vertical    66 / 0        195 / 0       1,792 / 282
North-east corner, horizontal / vertical        6 / 2         12 / 42       152 / 1,462
==============================================  ============  ============  ============

The framer's change accounts for 4,246 of the 6,468 tracks that the present RTL adds to the
placed route, and nearly all of the overflow over the frame buffer and in the north-east
corner. The other repairs add 2,222 tracks, spread over the replay macros, the overlap and the
south-west corner.

The framer's own nets are not the long ones. The placement repair of run V2 put 1,536 more
buffers than trial U5 behind the 512 multiplexers that load the unpacker's second capture
stage (``c2_data``), about three on each, and the placed cells show why. The table gives
where the unpacker's capture registers stand, by the x of the die in micrometres.

=========================  =======  ============  ========
Registers                  Run      x below 80    x 160 on
=========================  =======  ============  ========
``c_data`` (512)           U6       90            273
``c_data`` (512)           U5       66            311
``c_data`` (512)           V2       512           0
``c2_data`` (512)          U6       0             439
``c2_data`` (512)          U5       0             430
``c2_data`` (512)          V2       300           157
=========================  =======  ============  ========

With the RTL of run L1 and in trial U5 the capture stages stand in the frame buffer's pin
channel and beside it, next to the frame buffer's read pins. In run V2 the framer's field and
address copies stand in that channel (x 180 to 220 um), between their sources in the register
block and the scheduler and their header logic at the east edge, and the unpacker's capture
stage went to the south-west corner. The frame buffer's 512 read bits then run across the die
and its second capture stage is split between the two ends, which gives the overflow over the
frame buffer and the north row.

4. Trials of an arrangement
===========================

The flow fences no region (specification, Floorplan), so the region rules alone move no cell.
Three trials fenced a region.

==============================================  ============  ============  ============
Figure                                          U4            U8            U9
==============================================  ============  ============  ============
Cells fenced                                    5,359         977           3,807
Global placement tiles over capacity            2.96%         2.94%         1.69%
Global placement wire length (um)               1,251,210     1,176,280     1,141,724
Placed route overflow (tracks)                  not run       39,423        36,135
Placed route wire length (um)                   not run       2,122,136     2,030,690
==============================================  ============  ============  ============

Trial U4 fenced the whole overlap, the scheduler with the framer's copies, and was stopped
in the placement repair, since global placement's overflow had doubled. Trial U8 fenced only the framer's copies in
the overlap's east half. They left the pin channel, but global placement placed the fenced
group apart from its logic, and the placed route ended 39,423 tracks over capacity. Trial U9
fenced the unpacker's capture stages in the pin channel instead. All 1,024 capture registers
then stood east of x 160 um, but the rest of the unpacker stayed split, and the placed route
ended 36,135 tracks over capacity, 12,541 of them horizontal over the frame buffer. In all
three trials the fenced cells came apart from the logic they exchange signals with, as in
the fenced trials of ``runs/arrangement.rst`` and trials X1 to X4 (``runs/macro_straps.rst``), so none was kept and the flow still fences nothing.

5. Run U3
=========

Run U3 found the stages up to global route current in the copied build and started with the
detailed route at 8 threads. The router's two passes left 167,697 and 107,570 violations in
1 hour 43 minutes, and the GDS was written 2 hours 20 minutes after the start. The flow's
final report reads setup -456.5 ps at SS and hold -93.9 ps, with 202,867 cells and 22,162.1
um2 after fill. The table compares the sign-off's figures with run L1's.

==========================================  ====================  ====================
Figure                                      L1, ``8bcb4e7``       U3, ``ecfd3d7``
==========================================  ====================  ====================
Route overflow after the tree               6,674 tracks          32,344 tracks
Router passes, violations left              6, 27,847             2, 107,570
Setup WNS at SS                             -134.2 ps             -456.5 ps
Setup endpoints missing at SS               208                   815
Setup WNS at TT                             met                   -123.4 ps
Hold WNS, worst corner                      -71.1 ps (FF)         -93.9 ps (FF)
Pins over the slew limit at SS              717                   1,317
Clock tree pins over 60 ps at SS            672                   486
LVS shorts                                  520                   2,438
Utilization as routed                       72.0%                 74.0%
Port registers from the mean at SS          127.6 ps              83.2 ps
Sign-off groups passing                     22                    21
==========================================  ====================  ====================

The setup worst path at SS and TT runs from the framer's ``read_hold`` to the replay unit's
``d_fields``, the path that run J2 showed at global route. The hold misses stand on the replay
entries into ``read_group``. The sign-off's verdict was SIGNOFF OPEN with 21 groups passing
and routing, DRC, LVS, slack, clocks and electrical open, the same open groups as run L1's.
The lock group read not applicable, since the clone had no copy of the locked limits beside
it, which is the one group fewer than run L1's. The record group wrote ``runs/signoff.csv``.

In the lane of the project's checks the scan shift, the four-state reset simulation, the SLVT
share (1.44%) and the latency probe pass, and so do the cases that each check must fail. The
floorplan check fails only on utilization (58.1% after the scan swap, 74.0% placed), and the
clock-tree slew check on 486 pins over 60 ps at SS. The views check failed, since the abstract
met hold where run L1's missed it, and the pending row for that miss was then stale. The row
is removed and the setup row gives run U3's figure (17 ports at SS, up to 16.55 ps at
``pt_in[31]``). The ECO lane ran its stages on run U3's layout and was stopped at its two-hour
limit in the pin access of the ECO route, whose global route had ended 381,580 tracks over
capacity, so no ECO database was written and the five ECO checks that read it failed, as in
run L1. ``make signoff`` ended with 11 checks passed, 4 open and 7 failed, in 4 hours 31
minutes.

``runs/north_east_final.png`` shows run U3's layout, cells coloured by unit. The unpacker's
cells (red) stand in the south-west corner and the overlap, the framer's (purple) along the
east edge and in the frame buffer's pin channel. ``runs/north_east_placed_old_framer.png``
draws the overflow of trial U5's placed route.

6. Not done
===========

The cause found in section 3 is not mended. Fences did not serve, so the mend is either an
RTL form of the framer's copies that does not stand between the register block and the
header, such as copies kept by the register block that the framer reads only when it has no
frame in flight, or a placement that holds the unpacker's capture stages at the frame buffer
without a fence, such as registers placed and fixed before global placement. Neither was
tried. Run U3's detailed route was bounded at two passes so that the sign-off could run within
the session, and run U3 did not start from an empty build, since its stages up to global route
are run V2's. The lock group was not applicable in the sign-off run, since the clone had no copy of
the locked limits beside it. It was run alone afterwards in the same clone, with the limits
beside it, and passed (2 of 2 items).
The ECO lane's limit was not raised, and no ECO database of the present RTL exists.
