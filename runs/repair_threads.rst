..
   ==========================================================================
   repair_threads.rst  Threads of the repair stages
   ==========================================================================

=====================================================
Run record: threads of the repair stages
=====================================================

1. Question
===========

The placement stage, started with ``-threads 8``, printed no progress of
``repair_design`` for more than five minutes, and stack samples showed the
main thread waiting in ``sched_yield`` inside ``GraphDelayCalc::findDelays``
while seven workers each used 55 to 65% of a core. The runs were stopped on
the suspicion that the workers' waits slowed every delay update.

2. Test
=======

The same script (scan enable tree, port buffers, ``repair_design
-verbose``) was run on the same stitched database, once in a session
started with ``-threads 1`` and once with ``-threads 8``. The table below
gives the nets repaired by the time each session printed.

======================  ===================================
Session                 Progress row after about 170 s
======================  ===================================
``-threads 1``          91,000 of 101,314 nets
``-threads 8``          91,000 of 101,314 nets
======================  ===================================

The thread count made no difference. The stopped runs had printed nothing
because ``repair_design`` prints its progress rows only with ``-verbose``,
and the last 10,000 nets (register outputs and long port nets) take most
of its nine minutes.

3. Decision
===========

The repair stages run with ``REPAIR_THREADS`` (1), which costs nothing and
leaves the cores to global placement and to other jobs. ``repair_design``
runs with ``-verbose``, so that its log shows progress.

4. Not checked
==============

Neither test session was run to its end, so only the first 91,000 nets
were compared.
