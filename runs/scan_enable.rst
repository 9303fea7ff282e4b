..
   ==========================================================================
   scan_enable.rst  Repair stalled on the unbuffered scan enable
   ==========================================================================

=================================================
Run record: repair stalled on the scan enable
=================================================

1. Cause
========

After the scan swap the scan enable is one net from the ``scan_en`` port to
the SE pin of every scan flop and the test enable of every clock gate,
about 20,000 pins. The flow leaves the enable free, so that placement and
repair see the shift paths, and times it as a core input.

Three runs stopped on this net. Timing-driven global placement spent over
ten minutes in its first virtual repair before it was stopped, and a stack
sample showed it building the net's Steiner tree
(``pdr::primDijkstra`` under ``RepairDesign::repairNet``). The placement
stage's ``repair_design`` showed no progress for more than five minutes
in the same place. The global placement report, taken before any buffer,
read the net as one driver with 20,054 loads::

   Fanout    Cap    Slew      Delay     Time   Description
    20054 23530.7 153851.0  55716.0  55716.0 ^ scan_en (in)
   Setup WNS (ps)       -107019.2

2. Fix
======

``flow/scan_enable_tree.tcl`` builds the net's buffer tree by location
before any parasitics are estimated. The loads are split in halves along
the wider spread until each group holds at most 24, and each group gets a
BUFx4 at its centre. The same is repeated on the buffer inputs up to the
port. ``repair_design`` then sizes the tree like any other net. Global
placement marks the net ``dont_touch`` while it runs, so that its timing
mode never buffers it.

The table below compares the net before and after the tree. The figures
after the tree come from a trial session on the stitched database before
repair, with estimated parasitics.

===========================  ==================  ==================
Figure                       Before the tree     After the tree
===========================  ==================  ==================
Buffers on the net           0                   1,092 (1,024, 64, 4)
Time to build                none                1 s
Worst SE arrival             55,716 ps           879 ps
===========================  ==================  ==================

3. Not checked
==============

The tree is built once, on the global placement, and is not balanced for
skew. Shift timing at 100 MHz leaves it ample margin, but no hold check of
the enable was made, since the functional mode holds it at 0 and the flow
sets no hold bound on it.
