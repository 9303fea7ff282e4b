..
   ==========================================================================
   place_first.rst  First placement run, stopped by the utilization bound
   ==========================================================================

=====================================================
Run record: first placement, stopped by a bound
=====================================================

1. Run
======

The first run through every stage used the floorplan at 50.1% (outline
grown in macro grid steps), electrical repair without gain buffering, and
``repair_timing -setup -repair_tns 100 -max_passes 10 -max_utilization
70``. Setup repair started from a WNS of -1334 ps with 6,563 violating
endpoints and ran for about 25 minutes in one thread::

      Iter | ... |  WNS     |  StTNS    |  EnTNS     | Viol | Worst
        0* | ... | -1334.145 | -440267.7 | -2344692.2 | 6563 | u_replay.g_next\[20\].entry\[4\]_reg/D
     4700* | ... |  -810.348 | -328583.5 |  -342135.4 | 6563 | u_rx_unpacker.expected\[1\]\[15\]_reg/D
     final | ... |  -613.018 | -241603.1 |  -296775.2 | 2292 | u_rx_restore.h_ok_reg/D
   [INFO RSZ-0051] Resized 4328 instances: 727 up, 0 up match, 0 down, 3601 VT
   [ERROR RSZ-0025] max utilization reached.

2. Cause
========

``-max_utilization`` counts the macros, which cover 56% of the core, so
the standard cells and macros together were at 83% before the repair
began. The bound was met as soon as the repair needed area, the error
ended the stage and no database was written.

3. Fix
======

The setup repair gives no utilization bound. It is bounded instead by its
share of violating endpoints (20%) and by an iteration count (3,000), since
one timing update takes about a third of a second at this size. The
electrical and setup repairs became two stages (``7_repair`` and
``7_place``), each with its database, so that the setup repair restarts
from the repaired database. The table below gives the figures that this
run reached.

==================  ==============  ==============
Figure              Before repair   After repair
==================  ==============  ==============
Setup WNS           -1334.1 ps      -613.0 ps
Setup TNS           -2,344.7 ns     -296.8 ns
Violating ends      6,563           2,292
==================  ==============  ==============

4. Not checked
==============

The figures after repair are the tool's last line, before detailed
placement. No database of this run exists.
