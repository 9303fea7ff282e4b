..
   ==========================================================================
   repaired_rtl.rst  Runs J1 and J2, the repaired RTL to global route
   ==========================================================================

=====================================================================
Run record: runs J1 and J2, the repaired RTL laid out to global route
=====================================================================

1. Purpose
==========

Review items DR-37 to DR-48 changed the RTL after run L1, which laid out commit ``8bcb4e7``.
Runs J1 and J2 take the repaired RTL through the flow of commit ``33b3313`` (the clock gate
clones in the repair stage and the M3 pairs 0.108 um apart), the flow of trial N3 on the old
RTL (``runs/gate_clones.rst``). They were to show whether the repaired RTL can go on to a
detailed route and the sign-off.

2. Runs
=======

Run J1 took commit ``cc89ab0``, which holds the repairs of DR-37, DR-40 to DR-43 and DR-45 to
DR-47, to global route with ``make global_route THREADS=4 ROUTE_GATE=0`` on an empty build.
Run J2 cloned commit ``3724862``, which holds every repair of DR-37 to DR-48, linked its
``build/`` to an empty folder and ran the command below with an empty HOME.

.. code-block:: text

   make gds THREADS=4 ROUTE_THREADS=8 ROUTE_GATE=0 ROUTE_END_ITERATION=3

The stages took 2 hours 2 minutes to the end of the global route. With the route gate off the
detailed route came next. A script stopped it as it started and ran ``make gds`` again with
``ROUTE_END_ITERATION=0``, one router pass, followed by ``make signoff-run``, so that the
sign-off could end within the session. That route was stopped after a minute, once the global
route's overflow of 109,959 tracks was read, since a route over it would not have ended in the
time left and its violations would have decided nothing. No routed database, GDS or sign-off
exists for the repaired RTL.

3. Stages
=========

The table compares the two runs with trial N3, which has the same flow and the RTL of run L1.

==============================================  ===========  ===========  ===========
Figure                                          N3           J1           J2
==============================================  ===========  ===========  ===========
Scan flops                                      n/a          23,991       24,551
Cell area after the scan swap (um2)             13,889.5     14,153.0     14,512.3
Placed setup WNS at SS (ps)                     -67.6        -31.6        -76.0
Placed cells                                    n/a          119,008      122,372
Placed route overflow (tracks)                  n/a          n/a          24,880
Hold buffers in the clock stage                 993          583          3,370
Cells after the clock stage                     121,131      125,962      129,640
Setup WNS after the clock stage (ps)            -67.5        -218.0       -276.5
Hold WNS after the clock stage (ps)             -59.9        -31.8        -21.1
Route overflow after the tree (tracks)          5,168        21,177       109,959
M6 overflow after the tree (tracks)             2,662        9,691        34,847
Global route wire length (um)                   n/a          2,004,762    2,270,002
Setup WNS at global route (ps)                  -313.6       -288.0       -498.3
Hold WNS at global route (ps)                   -75.5        -79.3        -142.8
==============================================  ===========  ===========  ===========

Trial N3 took run L1's placement, so its scan swap area is run L1's. J2's area grows 2.5% over
J1's with 560 more flops, among them the 512 ``tag_older`` flops of the quarantine intervals. Its placed worst paths are ``scan_en`` into the framer's output and stage registers
(-76.0 ps, 466 endpoints), and its clock stage's worst path runs from the framer's header
lane to ``o_data`` (-276.5 ps). At global route the worst path runs from the framer's
``read_hold`` to the replay unit's ``d_fields`` (-498.3 ps). Since DR-47, ``read_hold`` also
enables the framer's 96 issue address registers, besides its 49 read field registers. The path was not read further.

4. Where the overflow lies
==========================

``scripts/congestion_by_region.py`` sums the overflow of each global route by place. The
table gives the places that changed most, in tracks as the script counts them.

==================================  ===================  ===================
Place                               J1 (horiz. / vert.)  J2 (horiz. / vert.)
==================================  ===================  ===================
Over the frame buffer               2,249 / 431          23,597 / 2,515
North-east corner                   237 / 1,810          1,105 / 9,915
Channel 2                           329 / 988            171 / 2,272
Over replay bank 2's low half       3,553 / 305          2,790 / 919
Over replay bank 3's low half       3,352 / 295          2,383 / 743
Overlap                             2,476 / 0            1,424 / 1
==================================  ===================  ===================

After the runs, ``make route-placed`` on J2's build gave a placed route 24,880 tracks over
capacity (3,028 in trial Z1 and run F8 on the old RTL), of which 8,549 horizontal and 1,255
vertical over the frame buffer and 3,750 vertical in the north-east corner, so the excess is
there before the clock stage and grows fourfold through it. ``runs/repaired_rtl_route_placed.png`` draws it.

``runs/repaired_rtl_route.png`` draws J2's overflow after the tree. It stands in a band across the frame
buffer and the north-east corner, and down channel 2. ``runs/repaired_rtl_place.png`` shows
J2's placed cells by unit. The unpacker's cells (red) stand partly in the south-west corner
and the overlap, far from the frame buffer, as in run F6, and the framer's (purple) along the
east edge. ``scripts/guide_sources.tcl`` over the frame buffer (x 164.16 to 246.66 um, y 110.16
to 204.48 um) gives 83,758 um of M6 guides in J2 against 62,892 um in J1. The growth is spread
over the nets that crossed there before: into the unpacker's ``c2_data`` (12,196 um against
10,223), the frame buffer's read data (4,890 against 2,953 for the odd bank's low half), the
writer's write and input data and ``local_mac``. No new net group accounts for it, so a third
more demand on a layer that was nearly full gives ten times the overflow.

Why J2's placement spreads the north-east units further than J1's, and why its clock stage
needs 3,370 hold buffers against J1's 583 with fewer hold misses before repair (2,144 against
2,377), was not traced.

5. Not done
===========

No detailed route, GDS, sign-off, ECO lane or view of the repaired RTL was made, so the
README's routed and signed-off figures still come from run L1 on the RTL of ``8bcb4e7``.
Reaching a routable global route with the repaired RTL is closure work: the arrangement of the
north-east units around the frame buffer, the unpacker cells in the south-west corner and the
framer's new enable fan-out are where it would start. The placed route was not run on J1.
