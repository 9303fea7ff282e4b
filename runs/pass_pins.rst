..
   ==========================================================================
   pass_pins.rst  Pass-through input pins over channel 1
   ==========================================================================

===================================================
Run record: pass-through input pins over channel 1
===================================================

1. Cause
========

The specification planned the ``pt_in`` pins over replay banks 0 and 1 of the north row, with
the bus crossing the row on M5 and M7 to its first stage in the south-west corner. Global
placement puts the first stage at the top of channel 1 instead, next to the issue entries, in
every run since the staggered rows. Each ``pt_in`` net then runs east or west on M6 along the
top of a macro from its pin to the channel. With the upper segment at 48.50 to 80.00 um, 288
nets ran up to 28 um west over bank 1's low half, where M6 is the only horizontal layer, and
after the write slot they were the largest user of M6 there (``runs/macro_straps.rst``,
section 4).

Every fence that held the first stage under its pins moved the rest of the placement (trials
T1 and X1). The pins can move instead. At the placer's two-track spacing on M5, 288 pins need
27.6 um of edge, and channel 1 is 16.43 um wide.

2. Trials Z1 and Z2
===================

Trial Z1 moved the upper segment to 35.50 to 63.50 um, so that it starts over channel 1 and
covers only the west 11.7 um of bank 1. Trial Z2 moved it to 103.50 to 131.50 um, over the east
end of bank 2 and channel 2, so that its first stage would stand in channel 2. Both took
synthesis from run F6's build, whose inputs are unchanged, and ran from the floorplan at four
threads, the repair and clock stages at one, as ``make route-placed ROUTE_GATE=0 THREADS=4``.
Run F7's global placement ran at eight threads. The table gives the placed figures.

====================================  ==========  ==========  ==========
Figure                                F7          Z1          Z2
====================================  ==========  ==========  ==========
Placed setup WNS at SS (ps)           -99.3       -35.1       -77.7
Placed route overflow (tracks)        4,351       3,028       5,176
Placed route wirelength (um)          1,756,354   1,744,902   1,769,814
Over replay1_low                      1,700       461         20
Over replay0_high                     484         644         1,566
Over replay2_low                      280         267         1,212
Overlap                               447         513         815
South-west                            468         500         699
====================================  ==========  ==========  ==========

Z1 took 1,239 tracks off bank 1's low half and ended with the smallest placed overflow of any
run. Shared out over the nets that the congestion report lists in each tile over bank 1, the
pass-through's part fell from about 1,100 tracks in run F7 to about 150. Z2 cleared
bank 1 but loaded bank 2 and the south row, because the first stage of the upper half now
stood in channel 2 and its second stage and the ``pt_out`` pins are at the south-west edge.
The placed worst path of Z1 is still the peer's flit mode into the framer's sideband
(-35.1 ps, 21 levels).

Z1 went on through the clock stage and global routing (``make global_route ROUTE_GATE=0
THREADS=4``). The table compares it with run F7.

============================================  ====================  ====================
Figure                                        F7, ``843e840``       Z1
============================================  ====================  ====================
Hold misses before hold repair                2,129 endpoints       3,352 endpoints
Hold buffers in the clock stage               2,889                 4,350
Cells after the clock stage                   121,163               122,494
Setup WNS after the clock stage               -175.8 ps             -85.3 ps
Global route overflow after the tree          7,008 tracks          6,654 tracks
M6 overflow after the tree                    3,684 tracks          3,070 tracks
Over replay1_low after the tree               2,042 tracks          637 tracks
Over the frame buffer after the tree          418 tracks            1,022 tracks
Over the north-east corner after the tree     233 tracks            612 tracks
Setup WNS at global route                     -198.4 ps             -166.8 ps
Hold WNS at global route                      -78.2 ps              -91.2 ps
============================================  ====================  ====================

Bank 1's low half kept its gain after the tree. The hold repair grew by half, its legalization
failed within 30 by 6 um as in run F7, and the overflow over the frame buffer and the
north-east corner grew, so the route after the tree fell by only 354 tracks. The setup path at
global route runs from the replay's page limit into the write register's clock gate clones
(22 levels).

The segment of Z1 is kept (commit ``b7b75fc``), and the specification's pin table gives it.

3. Run F8
=========

Run F8 is trial Z1 carried on to the end in the same build, at the commit that keeps the
segment (``b7b75fc``). Its stages up to global routing are Z1's, at four threads, and the
detailed route ran at eight, as run F7's did::

   make gds ROUTE_GATE=0 ROUTE_END_ITERATION=5 THREADS=8

The table gives the router's count after each pass against run F7's, with the shorts in
brackets.

======  ====================  ====================  ==========
Pass    F8 violations         F7 violations         F8 minutes
======  ====================  ====================  ==========
0       114,812 (23,672 s)    106,859 (21,446 s)    15
1       64,562 (13,464 s)     58,644 (11,982 s)     16
2       64,330 (13,779 s)     57,821 (11,792 s)     14
3       37,748 (9,935 s)      31,084 (7,994 s)      14
4       32,219 (8,852 s)      25,018 (6,760 s)      10
5       28,446 (7,903 s)      21,879 (6,179 s)      9
======  ====================  ====================  ==========

Run F8's global route after the tree is 354 tracks smaller than run F7's, yet the router left
30% more violations after six passes. The overflow moved from bank 1's low half to the frame
buffer and the north-east corner. Why the router did worse with it there was not traced. The
flow's own final report reads -134.1 ps of setup at SS (-181.8 ps
in run F7), from the unpacker's second capture flag into its capture gate's clones, and
-79.9 ps of hold.

Run F8 then ran ``signoff run signoff/ctb.toml -j 6 --record`` and the project's checks of the
final layout with an empty HOME, and the lock group in a run of its own. The verdict was
SIGNOFF OPEN with 21 groups passing and the lock group passing, and routing, DRC, LVS, slack,
clocks and electrical open. The table compares the sign-off's figures with run F7's.

==========================================  ====================  ====================
Figure                                      F7, ``843e840``       F8, ``b7b75fc``
==========================================  ====================  ====================
Setup WNS at SS                             -184.2 ps             -134.1 ps
Setup endpoints missing at SS               254                   232
Setup WNS at TT                             -22.6 ps              met
Hold WNS, worst corner                      -78.6 ps (FF)         -79.9 ps (FF)
Port registers from the mean at SS          119.8 ps              126.8 ps
Clock tree pins over 60 ps at SS            588                   684
Pins over the slew limit at SS              821                   658
LVS shorts                                  518                   516
Router checker markers, shorts              21,963, 5,960         28,448, 7,036
Static IR drop, VDD and VSS                 2.48%, 1.88%          2.47%, 1.88%
Power at TT                                 215.1 mW              215.3 mW
Utilization as routed                       71.5%                 72.0%
Cut budget, worst cut                       65.1% (v4)            64.1% (v4)
==========================================  ====================  ====================

The scan shift through all 16 chains, the four-state reset simulation, the SLVT share (1.48%)
and the receive latency probe (6 cycles) pass. The floorplan check fails only on utilization,
and the clock-tree slew check fails with 684 pins over 60 ps at SS, worst 301.2 ps at a clone
of a framer skid gate.

``runs/pass_pins_final.png`` shows run F8's layout, cells coloured by unit, and
``runs/pass_pins_route.png`` its global route's overflow after the tree.

4. Not done
===========

Run F8 has more router violations than run F7, so run F7's routed database stays the one with
the fewest. The pin change was judged at placement and global routing, where it was better, and
its cost in the detailed route was not traced. Run F8 took its stages to global routing from
trial Z1 at four threads, not from an empty build, and ``make signoff`` was not run as one
command. The lower ``pt_in`` segment was not moved, since the upper one takes the edge over
channel 1. The frame buffer's overflow after the tree (1,022 tracks) and the hold repair's
growth were not looked into.
