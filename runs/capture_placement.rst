..
   ==========================================================================
   capture_placement.rst  Runs AA0 to AA6, the receive crossing
   ==========================================================================

========================================================================
Run record: runs AA0 to AA6, the unpacker's capture stages held in place
========================================================================

1. Purpose
==========

Runs U3 to U9 (``runs/north_east.rst``) traced most of the overflow that the present RTL adds
to the unpacker's capture stages, which went to the south-west corner while the framer's field
and address copies of DR-43, DR-46 and DR-47 took the frame buffer's pin channel. The frame
buffer's 512 read bits then crossed the die, and the second capture stage was split between the
two ends. That record named two untried mends: copies that do not stand between the register
block and the header, and capture stages placed at the frame buffer before global placement
without a fence. These runs try both and judge them at the placed route.

2. Runs
=======

Each trial ran ``make route-placed THREADS=4`` in a clone whose ``build/`` was linked to a
folder of its own, with an empty HOME. Runs AA0 to AA4 are of the RTL of commit ``f73281d``,
and AA5 and AA6 of commit ``18c6e8f``, which adds the spent mark's read count (about 20
registers in ``ctb_rx_restore``). Runs AA3 to AA6 took the stages up to the power grid from run
AA0's build. The trial commits are not kept. Held registers were given start places, set FIRM
for global placement and PLACED again after it, so that repair and legalization could move
them. Columns are four bits a row at the read pins of the even bank, from die x 198.8 um, the
low macro's bits at its pins and the high macro's at its own.

=====  ======================================================================================
Run    Change against the RTL and flow of its commit
=====  ======================================================================================
AA0    none
AA1    the addresses leave the framer's pipeline. The register block keeps copies of
       ``local_mac`` and ``peer_mac`` that load only while the framer holds no taken frame,
       the framer takes no frame while a MAC write waits for its copy, and the header reads
       the copies
AA3    ``c2_data`` and ``c_data`` held in columns in the frame buffer's pin channel
AA4    as AA3, and ``p_data`` held in the channel 19 um north of the read pins
AA5    as AA3, and ``merge_data`` held in the overlap (die x 112 to 160 um, y 88 to 117 um)
AA6    as AA3, and ``merge_data`` held south of the frame buffer (x 166 to 196 um, y 88 to 108 um)
=====  ======================================================================================

3. Results
==========

The table gives each trial's global placement and placed route.

======  ==============  ============  ==============  ============  ===========
Run     Global place    Placed route  Placed route    Placed setup  Placed
        tiles over      overflow      wire length     WNS at SS     cells
======  ==============  ============  ==============  ============  ===========
AA0     1.51%           10,132        1,889,440 um    -285.3 ps     119,777
AA1     1.88%           12,372        1,911,774 um    -27.7 ps      119,859
AA3     1.84%           7,836         1,856,903 um    -338.7 ps     119,384
AA4     3.44%           65,699        2,075,854 um    -519.1 ps     121,504
AA5     1.31%           4,790         1,829,186 um    -123.5 ps     118,529
AA6     1.64%           11,778        1,928,997 um    -121.4 ps     119,192
======  ==============  ============  ==============  ============  ===========

Run AA0 repeats run V2's placement figures exactly, so the flow repeats at four threads on this
machine. Copies in the register block (AA1) left the capture stages in the south-west corner
(all 512 of ``c_data`` below x 80 um, as in AA0), and the placed route grew by 2,240 tracks,
so the framer's copies are not themselves the cause of the move. Holding the two capture stages
at the read pins (AA3) cut the frame buffer's overflow and the north-east corner's, but the
merge register then stood on both sides of the die, and the route over the trackers and the
south-west corner grew. Holding ``p_data`` as well (AA4) filled the channel and took the route
to 65,699 tracks.

Run AA5 holds the merge register in the overlap, the gap between the rows, where the route had
room in AA3. The rotator then stands between the capture stages and the overlap, and the
receive data cross the die once, from the overlap to the restore unit in the south-west
corner. The table gives where the registers stand after placement, by the x of the die in
micrometres.

=======================  =====  ============  ===========  ===========  ==========
Registers                Run    x below 80    x 80 to 160  x 160 on     Total
=======================  =====  ============  ===========  ===========  ==========
``c_data``               AA0    512           0            0            512
``c_data``               AA5    0             0            512          512
``c2_data``              AA0    300           55           157          512
``c2_data``              AA5    0             0            512          512
``merge_data``           AA0    512           0            0            512
``merge_data``           AA5    0             512          0            512
=======================  =====  ============  ===========  ===========  ==========

The overflow of AA5's placed route lies over the frame buffer (1,522 horizontal tracks), over the
north row's replay macros (1,116) and over the trackers (472). The overlap holds 126 tracks and
the north-east corner 651, against 1,209 and 1,614 in AA0. ``capture_placed.png`` draws
AA5's placed route overflow. Holding the merge register south of the frame buffer instead
(AA6) left the rotator there and sent the crossing over the north row again.

Run AA5's arrangement is now the flow's (``flow/capture_placement.tcl``, settings in the
global placement section of ``flow/config.tcl``). A placement script that gives the same start
places to the same registers was checked against the trial's on run AA0's power grid database,
and the 1,536 locations were equal.

4. Run AA5 to global route and on
==================================

Run AA5 went on with ``make signoff THREADS=4 ROUTE_THREADS=8 ROUTE_GATE=0
ROUTE_END_ITERATION=1`` in its own build, so the clock stage, global route and the stages after
them ran on its placement. Run AB2 ran ``make signoff THREADS=4 ROUTE_THREADS=6 ROUTE_GATE=0
ROUTE_END_ITERATION=1`` on an empty build of commit ``2fe1520``, which holds the arrangement in
the flow. Its placement summary (setup, hold, cells, area) and global placement overflow
equalled AA5's, but the two placement databases differ in their bytes, and from the clock stage
on the runs part. AB2's clock stage reads -131.3 ps of setup and -20.0 ps of hold, its route
after the tree ends 7,867 tracks over capacity, and setup at global route reads -174.9 ps, with
hold at -67.4 ps. Where the two databases first differ was not traced. The table compares AA5
with runs V2 and L1.

==========================================  ================  ================  ==============
Figure                                      L1, ``8bcb4e7``   V2, ``d4dad44``   AA5
==========================================  ================  ================  ==============
Placed route overflow (tracks)              3,028 (F8)        10,132            4,790
Setup WNS at SS after the tree              -98.0 ps          -354.4 ps         -128.7 ps
Hold WNS after the tree                     n/a               -66.8 ps          -20.6 ps
Cells after the tree                        122,497           126,685           125,523
Route overflow after the tree (tracks)      6,674             32,344            7,436
Setup WNS at SS at global route             -137.5 ps         -470.2 ps         -241.1 ps
Hold WNS at global route                    n/a               -99.4 ps          -64.7 ps
==========================================  ================  ================  ==============

The route after the tree ends 7,436 tracks over capacity, 3,047 of them on M6, 1,978 on M4 and
822 on M2. They lie over the frame buffer (1,721), over the north row's replay lows (2,361
over banks 0 and 1), in channel 1 (921) and in the south-west corner (801). The worst path at
global route is the input ``pt_in[123]`` into the pass-through's first stage, and the framer's
``read_hold`` path that led run U3 reads -126.7 ps.

Run AA5's two router passes left 119,264 and then 64,375 violations, against run U3's 167,697
and 107,570 and run L1's 27,847 after six passes. AB2's first pass left 118,949. The session
ended while AA5 wrote its final database and GDS and AB2 ran its second router pass, so
neither run reached the sign-off, the project's checks of the final layout or the ECO lane.

5. Not done
===========

Run AA5 is worse at the placed route than run L1's RTL in trial Z1 (3,028 tracks) and than
trial U6 (3,664), though better than trial U5 (5,886), and its route after the tree is 762
tracks worse than run L1's. Its detailed route and sign-off are in section 4 where they
finished. The framer's copies of run AA1
passed the bench (the ``protocol`` checks of DR-43, DR-46 and DR-47 among them), but were not
kept, since they made the layout worse, and no check was seen to fail on a copy that loads at the
wrong time. The held registers' columns and boxes were set from the congestion maps of AA0 and
AA3, and no other positions were tried.
