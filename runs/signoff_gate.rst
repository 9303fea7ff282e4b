..
   ==========================================================================
   signoff_gate.rst  Runs AC1 and AC2, make signoff with the route gate off
   ==========================================================================

======================================================================
Run record: runs AC1 and AC2, ``make signoff`` with the route gate off
======================================================================

1. Cause
========

``make signoff`` on a clean checkout of commit ``de2e64f`` stopped in global routing. The flow's
route gate was on by default, and the global route after the tree ends with overflow, so
``9_grt`` failed with ``GRT-0116``. No GDS was written. Every check of the final layout tried
to build it again and failed the same way, and the ECO lane and both sign-offs had no
database to read. That run ended with 6 checks passed, 1 open and 15 failed.

2. Fix
======

``scripts/ci_checks`` sets ``ROUTE_GATE=0`` and ``ROUTE_END_ITERATION=0`` for the signoff set
unless make is given other values. The layout then goes on to the GDS whatever its overflow,
and the checks ``route-overflow`` and ``route-violations`` judge the overflow and the router's
violations by name, each open on its row of ``signoff/pending`` with the run's figure. Each
router, the frozen layout's and the ECO's, stops after one pass. The ECO sign-off now writes
its figures to ``runs/signoff.csv`` as the frozen one does.

Run AC1 then showed a second fault. The ECO's router was killed for want of memory while the
frozen layout's sign-off ran beside it. The kernel's report named the router at 25.1 GB and
a sign-off OpenROAD session at 7.3 GB, on a machine of 48 GB. The ECO chain now runs beside
the project's own checks and views of the final layout, and the two sign-offs follow it side
by side.

3. Runs
=======

Run AC1 cloned commit ``de2e64f`` into a folder of its own, linked ``build/`` to an empty
folder and ran the command below with an empty HOME and no other variable of the shell. The
settings are the ones that ``make signoff`` of the fix gives.

.. code-block:: text

   make gds THREADS=8 ROUTE_GATE=0 ROUTE_END_ITERATION=0

The clone was then moved to commit ``7b84e2b`` and ran ``make signoff`` in the same build. The
flow's stage inputs are equal in the two commits, so the GDS stage passed in 2 s without a
stage running again. Run AC2 moved the clone to commit ``7aa3f2e`` and ran ``make signoff``
once more in the same build. Its GDS and the ECO stage ``12_eco`` were up to date, so
the ECO chain began at its route.

The table gives the stages of run AC1 against trial AA5, which had the same flow and RTL.

==========================================  ====================  ====================
Figure                                      AA5                   AC1
==========================================  ====================  ====================
Placed setup WNS at SS                      -123.5 ps             -123.5 ps
Cells after the clock stage                 125,523               125,524
Setup WNS after the clock stage             -128.7 ps             -128.5 ps
Hold WNS after the clock stage              -20.6 ps              -18.6 ps
Route overflow after the tree               7,436 tracks          7,519 tracks
Setup WNS at global route                   -241.1 ps             -225.9 ps
Hold WNS at global route                    -64.7 ps              -77.6 ps
Router violations after the first pass      119,264               118,719
Flow's final setup WNS at SS                not reached           -189.9 ps
Flow's final hold WNS                       not reached           -68.0 ps
==========================================  ====================  ====================

The clock stage again differs by one cell from the earlier machine's run, which was not
traced. The empty build reached global routing in 43 minutes and the GDS in 1 hour 21
minutes, of which the one router pass took 20 minutes at eight threads. The pass left
118,719 violations, 24,620 of them shorts (12,115 on M2 and 6,674 on M3). The global route
after the tree is over capacity on M6 (3,008 tracks), M4 (2,115) and M2 (831), mostly over
the frame buffer (1,735), the low halves of replay banks 0 and 1 (2,506), channel 1 (893)
and the south-west corner (776). ``runs/signoff_gate_final.png`` shows the layout, cells
coloured by unit.

4. First make signoff
=====================

The first ``make signoff`` (commit ``7b84e2b``) ran from 09:07 to 10:23 by the machine's clock
and ended with 11 checks passed, 5 open and 6 failed.

::

   PASS signoff                      exit 0    4539 s  build/checks_signoff/signoff.log
   FAIL eco-gds                      exit 2    4028 s  build/checks_signoff/eco-gds.log
   11 passed, 5 open (listed in signoff/pending), 6 failed
   failed: eco-gds signoff-eco banned-count scan-shift-eco slvt-share-eco views-eco

The frozen layout's sign-off read SIGNOFF OPEN with 21 groups passing. Routing, DRC, LVS,
slack, clocks and electrical are open on their rows. Lock read N/A, since the clone has no
locked limits beside it. The figures below are from that sign-off.

==========================================  ======================================
Figure                                      Run AC1
==========================================  ======================================
Setup WNS at SS                             -189.9 ps, 304 endpoints, met at TT, FF
Hold WNS at SS, TT and FF                   -68.0, -67.7 and -64.4 ps
Port registers from the mean, SS            106.1 ps (63 of 4,162 over 50 ps)
Clock-pin slew at TT                        223.1 ps (174 pins over 60 ps)
Slew and capacitance pins over, SS          544 and 31
Router checker markers                      86,465
DRC deck items failing                      16 of 19
LVS shorts                                  4,903
Static IR drop                              2.47%
Power at TT                                 216.0 mW
==========================================  ======================================

The project's checks of the final layout gave the results below. Floorplan, clock slew and
views are open on their rows.

==========================  ================================================================
Check                       Result
==========================  ================================================================
``floorplan-final``         Utilization 58.1% after the scan swap, 73.4% as routed, open
``scan-shift-final``        Pass, 16 chains
``x-check-final``           Pass
``slvt-share-final``        Pass, 1.78% of instances
``clock-slew-final``        548 pins over 60 ps at SS (235.3 ps worst), open
``latency-probe``           Pass, 6 cycles
``views``                   SS Liberty misses setup at 1 port by 11.17 ps, open
==========================  ================================================================

In the ECO lane the kit-update checks passed. The stage ``12_eco`` took 15 minutes and
changed 63,319 nets, removing 55,850 routed wires. The ECO route's global route ended
156,735 tracks over capacity. Its router pass reached 70% after 29 minutes with 275,556
violations, and was then killed for want of memory, so ``eco-gds`` and the five checks of the
ECO database failed.

5. Run AC2
==========

Run AC2 is ``make signoff`` of commit ``7aa3f2e`` in the same build, with the ECO chain apart
from the frozen layout's sign-off.

It started at 10:30 by the machine's clock. The project's checks of the final layout gave the
results of section 4 again, and the ECO chain ended in 69 minutes.

::

   PASS eco-gds                      exit 0    4126 s  build/checks_signoff/eco-gds.log
   PASS signoff                      exit 0    4581 s  build/checks_signoff/signoff.log

The ECO route's global route ended 156,735 tracks over capacity, and its one router pass left
534,189 violations. The flow's final report of the ECO database reads -1,047.7 ps of setup at
SS and -46.9 ps of hold. The frozen layout's sign-off gave SIGNOFF OPEN with 21 groups passing
and the same open groups as in section 4. Used memory on the machine peaked at 40.5 GB of 48
GB, while both sign-offs ran side by side (one reading every 20 s).

The ECO's sign-off had not ended at 13:28, after 1 hour 48 minutes, when the run was stopped
so as to land. Its groups that had ended by then read as below. LVS, DRC, electrical and slack
were open on the ECO's rows of ``signoff/pending``. Its power, IR drop, routing and clocks
groups, the banned-instance count, the ECO's scan shift and SLVT share and its views did not
run, so ``make signoff`` gave no count and no exit status.

==========================================  ======================================
Figure of the ECO sign-off                  Run AC2
==========================================  ======================================
Setup WNS at SS                             -1,047.7 ps, 1,453 endpoints
Setup WNS at FF                             -329.7 ps, 79 endpoints
Hold WNS at SS and FF                       -7.7 and -46.9 ps
LVS shorts                                  4,102
DRC deck items failing                      18 of 21
Frozen comparison                           pass
==========================================  ======================================

6. Not done and unchecked
=========================

No run of ``make signoff`` ended on the final commit, and none started from an empty build of
it. The ECO's sign-off and the five ECO checks after it were stopped unfinished. Run AC1 built the
layout with ``make gds`` and the settings that ``make signoff`` gives, and the later commits
change no stage input, which the 2 s GDS check shows.

The router's one pass leaves 118,719 violations, where run L1's six passes left 27,847. One
pass keeps the ECO chain within its two hours, and more passes were not run. Nothing here
closes the layout. SIGNOFF PASS is not reached.

The memory figures are the kernel's report at the kill. The peak use of each sign-off on its
own was not measured.
