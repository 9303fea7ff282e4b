..
   ==========================================================================
   repair_threads.rst  Placement repair in one thread
   ==========================================================================

=====================================================
Run record: placement repair in one thread
=====================================================

1. Cause
========

With the scan enable tree in place, the placement stage started with
``-threads 8`` still printed no repair progress after more than five
minutes. Stack samples showed the main thread in
``GraphDelayCalc::findDelays`` under ``RepairDesign::repairNet``, waiting
in ``sched_yield`` while the seven workers each used 55 to 65% of a core.
Repair updates the delays after every buffer, and every such update hands
each level of the timing graph to the workers and waits for all of them.
On the shared machine (load average 7 to 9 from other jobs) those waits
took most of the time.

2. Fix
======

The same script in a session started with ``-threads 1`` repaired 91,000
of 101,000 nets in about 90 s, against none in five minutes. The Makefile
now starts the placement stage with ``REPAIR_THREADS`` (1), and every
other OpenROAD stage with ``THREADS`` (8). Global placement, whose
Nesterov loop is parallel, keeps its eight threads.

The table below compares the two sessions on the same database.

======================  ===================  ===================
Session                 Nets after 90 s      Worker load
======================  ===================  ===================
``-threads 8``          0 of 101,314         7 x 55 to 65%
``-threads 1``          91,000 of 101,314    none
======================  ===================  ===================

3. Not checked
==============

The eight-thread session was not run to its end, and the cause is taken
from stack samples, not from a profile. A quiet machine may give other
figures.
