..
   ==========================================================================
   macro_straps.rst  M6 supply pairs over the replay and frame macros
   ==========================================================================

====================================================================
Run record: M6 supply pairs over the replay and frame buffer macros
====================================================================

1. Cause
========

Over the replay and frame buffer macros M6 is the only horizontal signal layer, and nearly all
of run F6's overflow after the tree runs east to west there (``runs/crossing.rst``). The core
grid's M6 pairs, 0.288 um wide every 10.8 um, ran across those macros as across the cells.
Counted at the middle of each macro, with each strap widened by the M6 spacing and half a
track, they blocked 106 of the 1,313 M6 tracks over replay bank 1's low half (8.1%), 100 over
bank 0's high half (7.6%) and 51 of 731 over the frame buffer's even low bank (7.0%). The
macros draw little current through them. Run F6's sign-off put the replay macros' supply pins
4.5 mV below the supply and the frame buffer's 5.3 mV, against 17.4 mV at the trackers.

Three trials on run F6's database after the tree (commit ``1fda998``) bound the gain. Each
edited the grid over the twelve replay and frame buffer macros and ran the global router as
the flow's global-route stage does, at four threads.

* W0. Every M6 strap and its V5 and V6 vias removed over those macros. This leaves their M5
  straps unconnected and only bounds the gain.
* W2. Every other M6 pair removed there.
* R1. The core grid ripped up and built again with a grid of its own for those macros, with
  narrow M6 pairs (0.160 um wide, 0.160 um apart, every 21.6 um) joined to the M7 straps.

The table gives the global route after the tree.

==============================  ==========  ==========  ==========  ==========
Figure                          F6          W0          W2          R1
==============================  ==========  ==========  ==========  ==========
Overflow (tracks)               10,838      8,155       9,453       8,663
M6 overflow                     5,592       4,150       4,735       4,381
M6 resource                     971,042     1,004,113   987,807     997,509
Over replay1_low                2,499       1,873       2,193       1,960
Over the frame buffer           1,581       1,242       1,441       1,218
==============================  ==========  ==========  ==========  ==========

The static drop estimate of R1's database (``make ir-estimate`` with run F6's instance power)
stays at 17.4 mV (2.48%) on VDD, at tracker 2 as before, and goes from 13.1 mV (1.88%) to
13.4 mV (1.92%) on VSS, now at the frame buffer's even low bank.

2. Fix
======

The power grid stage gives the replay and frame buffer macros a grid of their own (commit
``843e840``, specification, Routing layers and power grid). Its M5 straps are those of the old
macro grid, and its M6 pairs are R1's, 9.4 um above each macro's south edge and every 21.6 um
from there, joined to the M7 straps with 2 x 7 cuts at the 0.078 um pitch of the core's V6
arrays. The core pairs no longer cross those macros, and the trackers keep them. The narrow
pairs block 32 of 1,313 tracks over a replay macro and 16 of 731 over a frame buffer macro
(2.4% and 2.2%).

A first build of the grid (trial W1) joined the narrow pairs to M7 at the default cut pitch,
which breaks the V6 spacing rule. It was stopped in its second router pass, after 107,479
violations in the first. Its placement,
tree and global route matched run F7's to within 38 tracks.

3. Run F7
=========

Run F7 built commit ``843e840`` from the power grid on. Synthesis, the floorplan and the scan
swap were taken from run F6's build, since their inputs are unchanged and the flow's content
stamps matched. It ran at eight threads, the repair and clock stages at one::

   make gds ROUTE_GATE=0 ROUTE_END_ITERATION=5 THREADS=8

The table compares run F7 with run F6.

==========================================  ====================  ====================
Figure                                      F6, ``1fda998``       F7, ``843e840``
==========================================  ====================  ====================
Placed setup WNS at SS                      -51.2 ps              -99.3 ps
Placed route overflow                       5,477 tracks          4,351 tracks
Hold buffers in the clock stage             4,487                 2,889
Cells after the clock stage                 122,964               121,163
Global route overflow after the tree        10,838 tracks         7,008 tracks
M6 overflow after the tree                  5,592 tracks          3,684 tracks
Setup WNS at global route                   -183.4 ps             -198.4 ps
Router passes                               1                     6
Router violations at the end                116,310               21,879
==========================================  ====================  ====================

The router ran six passes in 106 minutes. The table gives its count after each pass against
run D1's on run F6's global route, both at eight threads.

======  ====================  ====================  ==========
Pass    F7 violations         D1 violations         F7 minutes
======  ====================  ====================  ==========
0       106,859 (21,446 s)    116,310 (24,197 s)    23
1       58,644 (11,982 s)     63,020 (13,221 s)     26
2       57,821 (11,792 s)     64,722 (13,471 s)     17
3       31,084 (7,994 s)      36,050 (9,264 s)      17
4       25,018 (6,760 s)      29,502 (7,973 s)      12
5       21,879 (6,179 s)      25,433 (7,029 s)      11
======  ====================  ====================  ==========

The figures in brackets are shorts. After each pass run F7 has 8% to 15% fewer violations than
run D1 had, and passes 2 to 4 took 2 to 3 minutes less each.

Run F7 then ran ``signoff run signoff/ctb.toml -j 6 --record`` and the project's checks of the
final layout with an empty HOME. The verdict was SIGNOFF OPEN, with routing, DRC, LVS, slack,
clocks and electrical open. The table compares the sign-off's figures with run F6's.

==========================================  ====================  ====================
Figure                                      F6, ``1fda998``       F7, ``843e840``
==========================================  ====================  ====================
Setup WNS at SS                             -175.1 ps             -184.2 ps
Setup endpoints missing at SS               193                   254
Hold WNS, worst corner                      -64.7 ps (FF)         -78.6 ps (FF)
Port registers from the mean at SS          161.7 ps              119.8 ps
Clock tree pins over 60 ps at SS            809                   588
Pins over the slew limit at SS              948                   821
LVS shorts                                  4,419                 518
Router checker markers, shorts              86,508, 22,934        21,963, 5,960
Static IR drop, VDD and VSS                 2.48%, 1.88%          2.48%, 1.88%
Power at TT                                 216.0 mW              215.1 mW
==========================================  ====================  ====================

The worst hold path of run F7 runs from the write slot into the issue entries, the nets that
cross the north row. The flow's own final report reads -181.8 ps of setup and -78.6 ps of hold.

``runs/macro_straps_final.png`` shows run F7's layout, cells coloured by unit, and
``runs/macro_straps_route.png`` its global route's overflow after the tree. Over the band at x 100 to
130 um (bank 2's low half, the overlap and bank 0's high half) the overflow fell from 3,362 to
2,030 tracks and over the frame buffer from 1,581 to 418. Over bank 1's low half it fell only
from 2,499 to 2,042, which is now the largest share.

The placed setup path is the same family as in run F6, the peer's flit mode into the framer's
sideband (22 levels), which has no RTL change yet. The grid changes the global router's
capacity model, which global placement's routability mode reads, so the placement moved as a
whole and the worst path with it.

4. What is left over the north row
==================================

Over replay bank 1's low half the route after the tree still ends 2,042 tracks over, 29% of
the total, and 83% of that lies in the macro's upper half (y 160 to 205 um). The global
route's M6 guides there, summed by the net's source traced through buffers, are led by the
replay write data::

   total M6 guide length 13690.66 um
     5950.3 u_replay.slot_data_reg -> u_replay.issue_low_data_reg
     2142.2 port:pt_in -> port:pt_in,u_passthrough.stage_first_reg
     1272.8 u_passthrough.stage_first_reg -> u_passthrough.bus_out_reg
     1149.6 port:pt_in -> u_passthrough.stage_first_reg
     1034.1 u_passthrough.stage_first_reg -> u_passthrough.bus_out_reg,u_passthrough.stage_first_reg
      979.2 _N_ -> u_replay.read_stage_pair_reg

Each bit of the write slot's low half (``slot_data[255:0]``) loads the issue entries of all
four banks, two in channel 1 and two in channel 2. Global placement put 190 of those 256
registers in channel 1, where the crossing plan has them in the south-west corner, and their
nets to channel 2 cross banks 1 and 2 on M6 at the top of the row. Trial X1 fenced the
pass-through's first stage under its pins, as trial T1 did, on the new grid. Its placed route
ended 16,699 tracks over, with 4,823 over the frame buffer and 2,090 over the trackers, and
over the upper half of bank 1 the write slot's nets took the room that the pass-through left
(7,545 um of M6 guides in the placed route against 6,350 um in run F7's).

Trial X2 fenced the write slot's low half for global placement in a strip of 66.0 by 4.3 um
under banks 1 and 2 (die x 52.0 to 118.0 um, y 116.64 to 120.96 um), between the mouths of
channels 1 and 2, on the new grid. The fence held the registers but not their wiring. The
issue entries that they load stand in the upper half of both channels, next to the macros'
pins, so the nets still climbed over the row and crossed it. Over the whole of bank 1's low
half the placed route's M6 guides of the write slot's nets came to 7,746 um in X2 against
7,771 um in run F7, and all M6 guides there to 28,112 um against 24,720 um. The table gives
the placed figures of the trials on the new grid, X5 among them.

====================================  ==========  ==========  ==========  ==========
Figure                                F7          X1          X2          X5
====================================  ==========  ==========  ==========  ==========
Placed setup WNS at SS (ps)           -99.3       -81.7       -63.1       -100.2
Placed route overflow (tracks)        4,351       16,699      12,978      5,343
Over replay1_low                      1,700       1,926       4,912       2,318
Over the frame buffer                 74          4,823       2,169       104
Over the trackers                     31          2,090       207         103
====================================  ==========  ==========  ==========  ==========

Trial X5 changed the RTL instead (not committed). Banks 2 and 3 took the low half from a
registered copy of their own (``u_slot_low_far``, 256 kit flops on the slot's gated clock),
which changes no function. Global placement put 244 of the copies in channel 2 as meant, but
drew the write register's low half (``wreg_data[255:0]``) into channel 1, 235 of 256 against
151 in run F7, so the crossing moved back one stage. Its placed route ended 5,343 tracks over,
2,318 of them over bank 1's low half, where ``wreg_data`` to the copies took 3,557 um of M6
guides. Every stage of the write path is drawn to the top of channel 1, between its loads in
both channels, and the shortest wire to channel 2 is the one over the row.

Neither fence was kept. Trials X3 and X4 fenced the unpacker's capture registers
(``c_data`` and ``c2_data``, 1,024 registers) in the north-east corner and the overlap, X4 with
the pass-through's first stage as well. In both the legalization after electrical repair had
not ended after 40 minutes, as with the region fences of ``runs/arrangement.rst``, and both
were stopped.

5. Not done
===========

Global routing after the tree is not at zero overflow, so no detailed route is clean. Run F7
ran six router passes, not the number that zero would take, so as to reach the sign-off in
the time at hand, and the post-route stage passed its layout on unrepaired as the route gate
allows. ``make signoff`` was not run as one command, and the ECO, its sign-off and the
hand-off views were not run on run F7. Run F7 took its stages before the power grid from run
F6's build and was started from a clone of commit ``843e840``, not from an empty build.

The write path's pull to the top of channel 1 is not solved. Trials X2 and X5 show that
neither a fence on the slot registers nor a registered copy for channel 2 keeps its nets off
the north row, since the next stage back follows the registers. A fix needs the whole write
path of banks 2 and 3 held out of channel 1, or an arrangement in which the issue entries of
both pairs meet the write slot without a crossing over a bank. Neither was tried here. Trials
Y1 to Y4 later gave banks 2 and 3 a write path of their own (``runs/write_path.rst``). The placed
setup path from the peer's flit mode into the framer's sideband (-99.3 ps) has no RTL change.

6. Trial K1: router passes after the sixth
==========================================

Trial K1 ran the flow's detailed-route stage again on run F7's global route at eight threads,
with the last pass set to 13 (``make gds ROUTE_GATE=0 ROUTE_END_ITERATION=13 THREADS=8`` on a
copy of run F7's build up to the global route). Its first six passes repeated run F7's counts
exactly. It was stopped after its eighth pass to free the cores for run F8. The table gives the
passes beyond run F7's.

======  ====================  ==========
Pass    K1 violations         Minutes
======  ====================  ==========
5       21,879                7.5
6       20,303                6.6
7       18,944 (5,411 s)      6.5
======  ====================  ==========

Each of the two further passes took about 7% off the count, as in run D1, so the violations stand where
the global route is over capacity and more passes alone do not clear them. K1 wrote no routed
database.
