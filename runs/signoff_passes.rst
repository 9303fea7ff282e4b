..
   ==========================================================================
   signoff_passes.rst  Run AD1, make signoff with six frozen router passes
   ==========================================================================

===================================================================
Run record: run AD1, ``make signoff`` with six frozen router passes
===================================================================

1. Cause
========

From commit ``f93a79e`` on, ``make signoff`` set one bound on the passes of both routers, the
frozen layout's and the ECO's, so that the ECO chain fitted its lane's two hours. The frozen
layout was therefore routed in one pass. In run AC1 that pass left 118,719 router violations,
and the frozen sign-off found 4,903 LVS shorts and 16 of 19 DRC deck items failing
(``runs/signoff_gate.rst``). Run L1's six passes had left 27,847 violations and 520 shorts. With
the route gate off, the ECO's route removes the wires of every signal net and routes them again
along a new global route, so the frozen router's passes do not change the ECO lane's time.

2. Fix
======

The flow settings give each router its passes once. With the route gate off, the frozen
router and its post-route route stop after the pass numbered 5, that is six passes, in section
10 Detailed route. The ECO's full route stops after the pass numbered 0, one pass, in section
12 ECO. ``make signoff`` sets only the gate. ``ROUTE_END_ITERATION`` now bounds only the frozen
router, in a trial. The router stamps carry the gate.

3. Run
======

Run AD1 cloned commit ``397fc8b`` into a folder of its own and ran the command below with an
empty HOME and no other variable of the shell. Its build started from a copy of run AC1's
stages up to global routing. Those stages' inputs are the same in both commits, and their stamps
matched, so the flow began at the detailed route. A first start on an earlier form of the
change, which touched a file that every placement stage reads, ran global placement again and
wrote a database equal byte for byte to run AC1's. It was stopped, and the stamps of that
build were set back to run AC1's.

.. code-block:: text

   make signoff ROUTE_THREADS=10

The router took 1 hour 31 minutes at ten threads, with 23.0 GB at its peak. The table gives
its passes against run L1's six passes on the RTL before review items DR-37 to DR-49.

=====  ====================  ====================  ==============
Pass   AD1 violations        L1 violations         AD1 minutes
=====  ====================  ====================  ==============
0      118,719               114,510               16.5
1      64,304                64,722                18.9
2      63,767                63,799                16.2
3      32,079                36,850                16.3
4      26,001                30,864                12.2
5      23,224                27,847                10.7
=====  ====================  ====================  ==============

Pin access took 7 minutes before the first pass. Pass 0 matched run AC1's 118,719 at eight
threads. The 23,224 violations left hold 6,167 shorts (2,144 on M2, 1,833 on M3 and 1,314 on
M4). The post-route repair does not run with the route gate off. The flow's final report reads
-208.6 ps of setup and -71.4 ps of hold, against -189.9 ps and -68.0 ps after run AC1's one
pass. ``runs/signoff_passes_final.png`` shows the layout, cells coloured by unit.

4. Frozen sign-off and checks
=============================

The frozen layout's sign-off ran for 4,940 s beside the ECO's and read SIGNOFF OPEN with 21
groups passing. Routing, DRC, LVS, slack, clocks and electrical are open on their rows of
``signoff/pending``. Lock read N/A, since the clone has no locked limits beside it. The table
gives its figures against run AC1's one pass and run L1's six.

==========================================  ===================  ===================  ===================
Figure                                      AC1, one pass        AD1, six passes      L1, six passes
==========================================  ===================  ===================  ===================
Router violations                           118,719              23,224               27,847
Router checker markers                      86,465               23,241               27,909
LVS shorts                                  4,903                447                  520
DRC deck items failing                      16 of 19             12 of 15             9 of 12
DRC markers on 118 windows                  not read             1,414                1,295
Setup WNS at SS                             -189.9 ps            -208.6 ps            -134.2 ps
Setup endpoints missing at SS               304                  318                  208
Hold WNS at SS, TT and FF                   -68.0, -67.7, -64.4  -71.4, -71.1, -67.7  -47.7, -55.1, -71.1
Port registers from the mean, SS            106.1 ps             105.4 ps             127.6 ps
Clock-pin slew at TT                        223.1 ps             238.2 ps             not read
Slew and capacitance pins over, SS          544 and 31           562 and 31           717 and 31
Static IR drop, VDD and VSS                 2.47%, 1.89%         2.47%, 1.89%         2.47%, 1.88%
Power at TT                                 216.0 mW             216.1 mW             215.2 mW
==========================================  ===================  ===================  ===================

The worst setup path is again the scheduler's ``peer_active`` into a clone of the replay unit's
write skid gate, and the worst hold path the unpacker's ``c2_data`` into ``c_data``. The
further passes detour wires, so setup and hold are a little worse than after one pass. The
deck ran on 118 of the die's 588 windows, and 1,387 of its 1,414 judged markers lie at y 90 to
120 um, in the band of rows between the north and south macro rows.

The project's checks of the final layout gave the results below. Floorplan, clock slew and
views are open on their rows.

==========================  ================================================================
Check                       Result
==========================  ================================================================
``floorplan-final``         Utilization 58.1% after the scan swap, 73.4% as routed, open
``scan-shift-final``        Pass, 16 chains
``x-check-final``           Pass
``slvt-share-final``        Pass, 1.78% of instances
``clock-slew-final``        547 pins over 60 ps at SS (250.3 ps worst), open
``clock-slew-final-bad``    Fails on its spoiled case, as it must
``latency-probe``           Pass, 6 cycles
``views``                   SS Liberty misses setup at 1 port by 11.37 ps, open
``views-check-bad``         Fails on its spoiled case, as it must
==========================  ================================================================

5. ECO chain and its sign-off
=============================

The kit-update checks passed. The stage ``12_eco`` took 14 minutes and changed 63,508 nets,
removing 55,941 routed wires. The ECO route then removed the wires of all 74,507 routed signal
nets, and its global route ended 159,238 tracks over capacity. Its one router pass left 539,067
violations. The flow's final report of the ECO database reads -1,100.1 ps of setup and
-51.0 ps of hold. ``eco-gds`` passed in 4,809 s.

The ECO's sign-off ran for 9,159 s beside the frozen one and read SIGNOFF OPEN with 22 groups
passing, the frozen comparison among them. Routing, DRC, LVS, slack, clocks and electrical are
open on the ECO's rows. Used memory on the machine peaked at 38.4 GB while both sign-offs ran
(one reading every 20 s). The table gives its figures against run AC2, whose ECO sign-off was
stopped before its end.

==========================================  ============================  ==========================
Figure of the ECO sign-off                  AC2                           AD1
==========================================  ============================  ==========================
Global route overflow                       156,735 tracks                159,238 tracks
Router violations, one pass                 534,189                       539,067
Router checker markers                      not run                       149,583
LVS shorts                                  4,102                         4,132
DRC deck items failing                      18 of 21                      17 of 20
Setup WNS at SS, TT and FF, ps              -1,047.7, not read, -329.7    -1,100.1, -569.2, -304.5
Hold WNS at SS, TT and FF, ps               -7.7, not read, -46.9         -12.9, -32.9, -51.0
Port registers from the mean, SS            not run                       108.5 ps
Clock-pin slew at TT                        not run                       241.9 ps
Slew and capacitance pins over, SS          not read                      2,682 and 187
Static IR drop, VDD and VSS                 not run                       2.48%, 1.90%
Power at TT                                 not run                       224.8 mW
==========================================  ============================  ==========================

The ECO's checks gave the results below. The ECO's views were built ahead of the lane, as
section 7 says.

==========================  ================================================================
Check                       Result
==========================  ================================================================
``banned-count``            Pass, none of 208,274 instances
``banned-count-bad``        Fails on its case, as it must
``scan-shift-eco``          Pass, 16 chains
``slvt-share-eco``          Pass, 2.28% of instances
``views-eco``               SS Liberty misses setup at 33 ports (22.53 ps), hold misses at 4, 3 and 5 ports at SS, TT and FF (13.89 ps), open
==========================  ================================================================

6. Result
=========

``make signoff`` ran from 14:50 to 20:43 by the machine's clock, 5 hours 52 minutes, and ended
with 16 checks passed, 6 open and none failed. Each open check fails only items that key a row
of ``signoff/pending``.

::

   PASS gds                          exit 0    6383 s  build/checks_signoff/gds.log
   PASS eco-gds                      exit 0    4809 s  build/checks_signoff/eco-gds.log
   PASS signoff                      exit 0    4940 s  build/checks_signoff/signoff.log
   PASS signoff-eco                  exit 0    9159 s  build/checks_signoff/signoff-eco.log
   16 passed, 6 open (listed in signoff/pending), 0 failed

The open checks are ``route-overflow``, ``route-violations``, ``floorplan-final``,
``clock-slew-final``, ``views`` and ``views-eco``. The record groups of both sign-offs wrote
``runs/signoff.csv``.

7. Not done and unchecked
=========================

No ``make signoff`` of the present commit started from an empty build. Run AD1's stages up to
global routing came from run AC1's empty build of commit ``de2e64f``, whose stage inputs are the
same, and run AD1 routed at ten threads where run AC1 ran eight. The first router pass gave the
same count at both.

The six passes meet run L1's router violations and LVS shorts, but not its DRC. The deck
fails 12 items with 1,414 markers on its 118 windows, against run L1's 9 items and 1,295, so
the DRC of the frozen database is a little worse than run L1's. The windows are a sample of
118 of the die's 588, and other windows were not run.

The ECO's views and its scan shift simulation were built by a make of those targets in the
same clone and build while the ECO sign-off still ran, so that the lane found them up to date.
Nothing else was run by hand.

Run AD1 does not mend the layout of the present RTL. The route after the tree, setup at SS and
utilization stay worse than run L1's figures (``runs/port_buffers.rst``). ``make ci`` was not
run on the commit, since only flow settings and records changed. Nothing closes the layout, and
SIGNOFF PASS is not reached.
