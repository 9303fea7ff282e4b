..
   ==========================================================================
   gate_clones.rst  Clock gate clones and the M3 strap windows
   ==========================================================================

=========================================================
Run record: clock gate clones and the M3 strap windows
=========================================================

1. Cause
========

In run L1, ``make signoff`` on an empty build at commit ``8bcb4e7``
(``runs/make_signoff.rst``), the clock stage left 180 of the 1,277 clock gates more than 40
um from the centre of the registers that they clock, the worst 113.7 um, and 306 of the
3,822 clock nets had a sink more than 40 um from their driver. Its final layout had 672
clock tree pins over 60 ps of slew at SS, the worst 302.5 ps at the clock pin of a framer
gate clone. Its port registers lay up to 87.7 ps after the mean at SS, and its hold repair
took 4,350 buffers.

The clock stage cloned the gates among legalized registers that it had locked, and
legalization then moved each clone to the nearest free place that fits it. The layout
shows why none was near. Legalization refuses a cell with any M2 shape, pin or
obstruction, whose outline covers an M3 strap of the power grid, wherever the shapes lie.
Of the 113,855 placed cells, the 23,946 with M2 shapes (23,513 scan flops, the 410 clock
gates and 23 others) all stand clear of every strap. The M3 pairs repeat every 2.7 um with the VDD
and VSS straps 0.36 um apart, so each row offers a window of 2.16 um per pitch. A window takes
one SDFHx1 (1.35 um) and 0.81 um more, which is less than an ICGx1 (0.972 um). After the
clock stage of run L1, 23,330 of the 28,520 windows held a cell with M2 shapes and only 872
had 0.972 um free. Around the far gates' registers the windows were full. In trial N2 the replay's issue
registers of one clone stood one per window in every row at x 28.7 to 36.8 um, y 96 to
105 um, and the clone went to y 198 um.

The figures of this record were measured with ``scripts/clock_gate_reach.tcl`` on each
database.

2. Fix
======

Two changes act on the cause.

* The repair stage clones the gates before the first legalization, while every cell can
  still move, and before the scan enable tree, so that the tree reaches the clones' test
  enable pins. The clock stage no longer clones. The groups keep the bound of 16 registers
  within 20 um, measured at global placement.
* The M3 straps of a pair stand 0.108 um apart instead of 0.36 um, so that a window is
  2.412 um wide and takes an SDFHx1 and an ICGx1 side by side. The straps, their pitch and
  width and the static drop are unchanged.

A row insertion that shifts the neighbours of each clone apart within 2 or 3 um was also
tried on run L1's placed database before these changes. It placed 360, and with wider
bounds 429, of the 913 clones, since full windows leave nothing to shift, and after
legalization 133 gates still stood more than 40 um away. It was dropped.

3. Trials N1 to N3
==================

The trials took run L1's build up to the stage that each change touches and ran ``make
global_route ROUTE_GATE=0 THREADS=4``, the repair and clock stages at one thread. N1 moved the
cloning into the repair stage after the scan enable tree, N2 added the closer M3 pairs and
ran again from the grid, and N3 took N2's grid and placement and cloned before the scan
enable tree. The table gives the figures.

==============================================  ===========  ===========  ===========  ===========
Figure                                          L1           N1           N2           N3
==============================================  ===========  ===========  ===========  ===========
Placed setup WNS at SS (ps)                     -35.1        -198.5       -62.7        -67.6
Gates over 40 um from their registers, placed   n/a          158          34           34
Gates over 40 um after the clock stage          180          184          5            6
Gates over 20 um after the clock stage          362          372          17           15
Farthest gate after the clock stage (um)        113.7        127.4        72.0         86.5
Clock nets with a sink over 40 um away          306          332          109          106
Latest register clock at SS (ps)                546.3        573.6        475.4        480.8
Port registers from the mean at SS (ps)         -31.1/+87.7  -34.2/+46.2  -28.1/+51.6  -20.7/+63.9
Port registers over 30 ps from the mean         600          270          149          56
Hold buffers in the clock stage                 4,350        1,886        3,032        993
Cells after the clock stage                     122,497      122,327      120,852      121,131
Setup WNS after the clock stage (ps)            -98.0        -146.9       -62.6        -67.5
Hold WNS after the clock stage (ps)             -30.2        -115.7       -51.7        -59.9
Route overflow after the tree (tracks)          6,674        7,528        4,936        5,168
M6 overflow after the tree (tracks)             2,944        3,539        2,564        2,662
Setup WNS at global route (ps)                  -137.5       -429.5       -281.4       -313.6
Hold WNS at global route (ps)                   -85.8        -149.2       -130.2       -75.5
==============================================  ===========  ===========  ===========  ===========

Run L1 has no placed gate figure, since its gates were cloned in the clock stage.

N1 alone gained nothing at the gates, because legalization found the windows full either
way, and the wider enable nets of the early clones cost setup at every stage. Its route
after the tree ended 7,528 tracks over capacity. In N2 the placed enable tree still ran
from the scan enable leaves of the original gates to every clone, 62.7 ps short at
placement on ``scan_en`` into the unpacker's gate clones.

In N3 legalization placed all but 34 clones near their registers at once, and after the
clock stage only 6 stood more than 40 um away, against 180 in run L1. The leaf wires
shortened, so the latest register clock came 65 ps earlier, the port registers lay within
63.9 ps of the mean with 56 beyond 30 ps instead of 600, and hold repair needed 993 buffers
instead of 4,350. The route after the tree fell from 6,674 to 5,168 tracks over capacity,
and the north-east corner lost most of its share. What remains lies along channels 1 and 2
and in the overlap below channel 2 (``runs/gate_clones_route.png``).

Setup at global route is worse. The worst paths run from ``u_rx_unpacker.c2_valid_reg`` into
the unpacker's capture gate and its 50 clones, 15 levels, -313.6 ps. The clones follow the
capture registers, and the repair built the enable as a tree of BUFx24 wire buffers over
their area. The last of them drives 13 clones spread over 92 by 57 um, from channel 1 at x
35.9 um to channel 2 at x 128.1 um, and on the global route's parasitics it reaches a clone
at 434 ps of slew, 144.3 ps of delay. The clone's clock pin is 138 ps earlier than the
launching register's (344.7 against 483.2 ps), which the enable loses as well. The enable of
a cloned gate needs a register stage nearer its clones or an earlier enable in the RTL
(review item CR-11). The worst hold miss after the clock stage, -59.9 ps, is a receive data
port into ``u_rx_writer.in_data``, whose register's clock is about 100 ps later than the
ports' reference (review item CR-9).

The flow takes N3's arrangement. In trial N2 the 34 gates that legalization placed far from
their registers stood among the replay's issue registers, whose windows hold one scan flop
each in every row, and among the framer's output registers at the north edge. After N3's
clock stage the farthest is a clone of the framer's output gate, 86.5 um away.

4. Not checked
==============

The static drop was not analysed on the new grid, since the straps keep their width and
pitch. The M3 spacing of 0.108 um was not checked by the sign-off's DRC, which runs only on
a routed layout. No trial was routed in detail.
