..
   ==========================================================================
   wirelength.rst  Detailed placement optimization after legalization
   ==========================================================================

==================================================================
Run record: wirelength recovery by detailed placement optimization
==================================================================

1. Cause
========

Every stage of the flow legalized its new and moved cells with ``detailed_placement`` alone.
The legalizer puts each cell on the nearest free site and never moves a legal cell back, so in
rows that are already full each legalization pushes neighbours aside and stretches their nets.
In run F5 (``runs/tree_hold.rst``, section 6) the clock stage's eight legalizations took the
half-perimeter wirelength from 1,430,305 um at the end of placement to 1,592,165 um (+11.3%),
the first two of them alone by 73,365 um::

   original HPWL         1430304.9 u
   legalized HPWL        1465360.0 u
   ...
   legalized HPWL        1592164.6 u

The route after the tree then ran 53,080 tracks over capacity against 15,241 on the placed
design. OpenROAD's detailed placement optimizer (``improve_placement``), which swaps, shifts and
reorders legal cells to shorten their nets and leaves fixed and locked cells alone, had never
been run by the flow.

2. Trials
=========

Each trial changed one stage and ran on run F4's database (commit ``39beff2``), which holds the
same netlist and placement as run F5::

   make route-placed global_route ROUTE_GATE=0 THREADS=4

The placement and clock stages run at one thread in every trial.

* P1. The optimizer after the placement stage's last legalization. It shortened the wiring by
  11.8% (1,431,080 to 1,262,811 um) and took the placed route from 15,241 to 5,206 tracks over.
  Placed setup fell to -121.9 ps, all of it on the scan enable into the framer's registers
  (61 families), because the moves stretched the scan enable tree that electrical repair had
  built. The worst functional path was -11.4 ps.
* P4. The optimizer before the placement stage's setup repair, which then mends the scan
  enable tree. The wiring fell by 11.7% (1,430,529 to 1,263,031 um), placed setup reached
  -51.2 ps (the peer's flit mode into the framer's sideband, as before) and the placed route
  5,477 tracks over.
* P2. The optimizer at the end of the clock stage, after its last legalization, with the
  tree's cells locked and the placement of run F4. The wiring fell by 11.3% (1,591,407 to
  1,412,281 um).
* P5. P4 and P2 together.

3. Results
==========

The table gives the figures against run F4. The placed figures of P2 are run F4's, and the
placed route of run F4 is run F2's, whose placement is the same.

=================================  ==========  ==========  ==========  ==========  ==========
Figure                             F4          P1          P4          P2          P5
=================================  ==========  ==========  ==========  ==========  ==========
Placed setup WNS (ps)              -73.2       -121.9      -51.2       -73.2       -51.2
Placed setup TNS (ns)              -0.41       -159.07     -0.28       -0.41       -0.28
Placed route overflow (tracks)     15,241      5,206       5,477       15,241      5,477
Hold endpoints before repair       2,398       3,013       3,173       2,398       3,173
Hold buffers                       3,486       4,313       4,487       3,486       4,487
Stage setup WNS (ps)               -147.8      -170.9      -157.0      -147.5      -153.8
Stage setup TNS (ns)               -18.27      -7.31       -9.72       -13.96      -8.41
Cells after the stage              122,922     122,651     122,963     122,912     122,960
Global route overflow (tracks)     52,756      26,673      29,329      15,441      10,808
Setup WNS at global route (ps)     -420.7      -389.9      -381.1      -268.6      -195.3
Setup TNS at global route (ns)     -72.78      -48.43      -52.47      -38.51      -35.21
Hold WNS at global route (ps)      -241.9      -159.8      -160.0      -152.3      -85.1
=================================  ==========  ==========  ==========  ==========  ==========

The optimizer does in each place what the legalizations undo. At placement it takes the
placed route to a third and gives a better placed setup, so long as setup repair runs after
it. In the clock stage it takes back what the eight legalizations added (1,467,076 to
1,368,999 um in P5). Together (P5) the route after the tree ends 10,808 tracks over capacity
instead of 52,756, setup at global route improves from -420.7 to -195.3 ps and hold from
-241.9 to -85.1 ps. The overflow by layer of P5 is below, against run F4.

=====  ========  ========
Layer  F4        P5
=====  ========  ========
M2     7,015     1,239
M3     6,624     437
M4     10,777    2,618
M5     5,996     620
M6     18,734    5,554
M7     3,610     340
=====  ========  ========

The shorter wires cost hold. With the optimizer at placement, hold repair meets 3,173
endpoints instead of 2,398 and inserts 4,487 buffers instead of 3,486, since the data paths
between neighbouring registers got shorter. The flow takes both changes (commit ``1fda998``).

``runs/wirelength_placed.png`` maps the overflow of trial P4's placed route and
``runs/wirelength_route.png`` that of trial P5's route after the tree. What is left lies mostly
in the two western pin channels of the north row and at the north-east corner, three quarters
of it on M6 and M4.

4. Full run F6
==============

Run F6 built commit ``1fda998`` on a clean clone with an empty build and an empty HOME, at
eight threads, the repair and clock stages at one, and went on to GDS with one detailed-route
pass, then to the sign-off with ``--record`` and the project's checks of the final layout, as
run F5 did (``runs/tree_hold.rst``, section 6)::

   make gds ROUTE_GATE=0 ROUTE_END_ITERATION=0 THREADS=8
   signoff run signoff/ctb.toml -j 6 --record --out build/signoff/ctb

The GDS took 97 minutes. The placement repeats trial P4 and the route after the tree ends
10,838 tracks over capacity, within 30 of trial P5. The router's single pass took 23 minutes
and left 116,310 violations, 24,197 of them shorts::

   [INFO DRT-0199]   Number of violations = 116310.
   Short                0  11503    875   6479    162   3181    133   1024     27    752      4     57

The table compares run F6 with run F5, each at its own commit.

==========================================  ====================  ====================
Figure                                      F5, ``b1e3c25``       F6, ``1fda998``
==========================================  ====================  ====================
Placed setup WNS at SS                      -73.2 ps              -51.2 ps
Placed route overflow                       15,241 tracks (F2)    5,477 tracks
Hold buffers in the clock stage             3,486                 4,487
Global route overflow after the tree        53,080 tracks         10,838 tracks
Router violations after one pass            243,297               116,310
Setup WNS at SS (sign-off)                  -365.9 ps             -175.1 ps
Setup endpoints missing at SS               812                   193
Hold WNS, worst corner                      -144.5 ps (FF)        -64.7 ps (FF)
Port registers from the mean at SS          222.3 ps              161.7 ps
Clock tree pins over 60 ps at SS            955                   809
Pins over the slew limit at SS              1,451                 948
LVS shorts                                  4,677                 4,419
Router checker shorts                       42,873                22,934
Power at TT                                 220.8 mW              216.0 mW
==========================================  ====================  ====================

The verdict is SIGNOFF OPEN with 22 groups passing, every failure on the pending list::

   SIGNOFF OPEN ctb (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow's final report again gives the sign-off's setup and hold (-175.1 and -64.7 ps). The
worst setup path is ``mac_tx_ready`` into the framer's clock gate enables (19 levels), and the
worst hold at FF the framer's ``s3_valid`` into ``s2_entry``. The widest cut over the replay
macros (v4) now carries 66.2% of its open tracks across the core against the 70% budget, so
that pending item is closed. ``runs/wirelength_final.png`` shows the layout and
``runs/wirelength_final_route.png`` the global route's overflow after the tree.

5. Not run
==========

Detailed routing and sign-off of the trials were not run, and run F6 ran one router pass
only. The optimizer ran with its
defaults (no displacement bound, its own random seed), and its other settings were not
tried. Its effect on the kit-update ECO, whose legalization the plan keeps in a small window,
was not checked. The hold buffers that the shorter wires need were not traced by group.
