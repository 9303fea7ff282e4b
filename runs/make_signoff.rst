..
   ==========================================================================
   make_signoff.rst  Run L1, make signoff on an empty build
   ==========================================================================

======================================================
Run record: run L1, ``make signoff`` on an empty build
======================================================

1. Purpose
==========

The README's figures came from runs that took their stages from earlier builds and ran the
sign-off and the checks by their own targets. Run L1 builds everything with one command, so
that every figure of the frozen layout comes from one commit and one build.

2. Run
======

Run L1 cloned commit ``8bcb4e7`` into a folder of its own, linked ``build/`` to an empty
folder and ran the command below with an empty HOME and no other variable of the shell.

.. code-block:: text

   make signoff THREADS=4 ROUTE_THREADS=8 ROUTE_GATE=0 ROUTE_END_ITERATION=5

The stages up to global routing ran at four threads as the trials do, the detailed router
and the stages after it at eight, and the repair and clock stages at one. The route gate was
off, so that the open layout went on to the GDS, the sign-off and the checks, and the router
stopped after six passes. The stages took 3 hours 17 minutes from the empty build to the
GDS, of which the detailed route took 1 hour 56 minutes.

3. Stages
=========

Commit ``8bcb4e7`` has run F8's flow and RTL. Run F8 took its stages to global routing from
trial Z1, on an earlier machine. The table compares the two runs stage by stage.

==========================================  ====================  ====================
Figure                                      F8, ``b7b75fc``       L1, ``8bcb4e7``
==========================================  ====================  ====================
Placed setup WNS at SS                      -35.1 ps              -35.1 ps
Placed cells                                113,855               113,855
Hold buffers in the clock stage             4,350                 4,350
Cells after the clock stage                 122,494               122,497
Setup WNS after the clock stage             -85.3 ps              -98.0 ps
Hold WNS after the clock stage              -30.5 ps              -30.2 ps
Route overflow after the tree               6,654 tracks          6,674 tracks
Setup WNS at global route                   -166.8 ps             -137.5 ps
Hold WNS at global route                    -91.2 ps              -85.8 ps
Router violations after six passes          28,446                27,847
Shorts among them                           7,903                 7,824
Flow's final setup WNS at SS                -134.1 ps             -134.1 ps
Flow's final hold WNS                       -79.9 ps              -71.1 ps
==========================================  ====================  ====================

The placed databases agree, but the clock stages, both at one thread, ended with three
cells more in run L1 and different timing. Whether the machine or the stage makes the
difference was not traced. From there on the two runs are alike within a few percent. The
router's passes left 114,510, 64,722, 63,799, 36,850, 30,864 and 27,847 violations and took
13 to 25 minutes each, after 11 minutes of pin access. The post-route repair did not run, since the route gate was off. The
flow's final worst setup path is ``mac_tx_ready`` into the framer's second skid gate (19
levels).

4. Sign-off and checks
======================

The sign-off ran in the frozen layout's lane with ``--record`` and wrote
``runs/signoff.csv``. The verdict was SIGNOFF OPEN with 22 groups passing, the lock group
among them in the same run, and routing, DRC, LVS, slack, clocks and electrical open. The
table compares the sign-off's figures with run F8's.

==========================================  ====================  ====================
Figure                                      F8, ``b7b75fc``       L1, ``8bcb4e7``
==========================================  ====================  ====================
Setup WNS at SS                             -134.1 ps             -134.2 ps
Setup endpoints missing at SS               232                   208
Setup WNS at TT                             met                   met
Hold WNS, worst corner                      -79.9 ps (FF)         -71.1 ps (FF)
Port registers from the mean at SS          126.8 ps              127.6 ps
Clock tree pins over 60 ps at SS            684                   672
Pins over the slew limit at SS              658                   717
LVS shorts                                  516                   520
Router checker markers, shorts              28,448, 7,036         27,909, 6,925
DRC rule items failing, 118 windows         12                    9
Static IR drop, VDD and VSS                 2.47%, 1.88%          2.47%, 1.88%
Power at TT                                 215.3 mW              215.2 mW
Utilization as routed                       72.0%                 72.0%
==========================================  ====================  ====================

In the lane of the project's checks the scan shift through all 16 chains, the four-state
reset simulation, the SLVT share (1.49%) and the receive latency probe (6 cycles) pass, and
so do the cases that each check must fail. The floorplan check fails only on utilization,
56.8% after the scan swap against 52%, with the regions at 57.3% to 65.3%. The clock-tree
slew check fails with 672 pins over 60 ps at SS, worst 302.5 ps at a clone of the framer's
first skid gate. The hand-off views were written and their LEF and SDC checks pass, but the
Liberty abstract misses the block's own setup at 5 ports, by up to 14.28 ps at ``pt_in[285]``,
and its hold at 1 port, by 11.75 ps at ``pt_in[37]``, against the 10 ps tolerance.

``runs/make_signoff_final.png`` shows run L1's layout, cells coloured by unit, and
``runs/make_signoff_route.png`` its global route's overflow after the tree.

5. ECO lane
===========

The kit-update lane ran beside the sign-off. The kit-update checks passed. The ECO stage
replaced the banned instances and legalized the grown netlist, with an average move of 0.8
um and a largest of 108.6 um, and changed 63,141 nets, removing 54,638 of their routed
wires. Its global route ended 60,885 tracks over capacity, and its router passes left
263,922 and 211,091 violations. The lane gives the ECO stages two hours, and the router was
stopped in its third pass at that limit, so no ECO database was written.

The ECO's sign-off, the banned-instance count, the scan shift and the SLVT share then failed
for want of the database, the views of the ECO database stayed open on their row of
``signoff/pending``, and the banned-instance check's bad case passed as it must. ``make
signoff`` ended with 11 checks passed, 6 open and 5 failed (``eco-gds``, ``signoff-eco``,
``banned-count``, ``scan-shift-eco`` and ``slvt-share-eco``), in 5 hours 18 minutes from the
empty build. The README's ECO table therefore still gives the ECO run of commit ``29392de``
on the closure run's database (``runs/eco.rst``).

6. Not done
===========

The ECO lane's two-hour limit was not raised, and its route was not run to an end.
Run L1 was judged against run F8 only. The difference at the clock stage between the two
machines was not traced, and no repeat of run L1 on the same machine was made. The post-route
repair did not run, since the route gate was off. Commit ``33b3313`` came after run L1, so
its gate clones and M3 spacing were judged at global routing only (``runs/gate_clones.rst``).
