..
   ==========================================================================
   README.rst  Table of the flow's runs
   ==========================================================================

====================
Runs of the flow
====================

1. Runs
=======

Each run below was made with the flow in this repository, at ``PEERS`` = 2
(the first synthesis runs aside). Timing is setup and hold at SS (0.63 V,
100 C) with 5% OCV and the 30 ps and 8 ps uncertainties, ideal clocks and
estimated placement parasitics, with the scan enable left free. Hold is
therefore only indicative before the clock tree. Overflow is global
placement's estimate (share of routing tiles over capacity, and its final
weighted congestion). Area and cells count standard cells without taps and
macros. The record column names the file with the cause, fix and figures.
The RTL changed between runs while its long paths were shortened, so two
rows compare a flow change only where their record says that they share
the RTL.

The table lists every run that decided something.

==================  ==============  ===================  =======  ========  =======  ===========  ========  ========
Run                 Record          Stage reached        WNS ps   TNS ns    Hold ps  Overflow     Area um2  Cells
==================  ==============  ===================  =======  ========  =======  ===========  ========  ========
peers 2, 4, 6, 8    peers           synthesis            n/a      n/a       n/a      n/a          10,419 *  89,399 *
floorplan first     floorplan       floorplan (44.8%)    n/a      n/a       n/a      n/a          n/a       n/a
gpl timing-driven   scan_enable     global place, stop   n/a      n/a       n/a      n/a          n/a       n/a
place, 8 threads    repair_threads  electrical, stopped  n/a      n/a       n/a      n/a          n/a       n/a
place first         place_first     setup repair, error  -613.0   -296.8    n/a      6.09%, 1.20  n/a       n/a
repair, no gain     buffer_gain     electrical repair    -1388.3  -2,138.8  11.1     5.79%, 1.19  14,256    110,093
repair, gain 4      buffer_gain     electrical repair    -1128.9  -1,124.4  1.6      5.79%, 1.19  15,656    106,809
place, gain 4       buffer_gain     setup repair         -388.8   -147.0    n/a      5.79%, 1.19  n/a       n/a
place, RTL 00:17    place           placement            -732.0   -33.1     1.2      19.0%, 1.62  17,816    122,361
place, 7c3c3b1      place           placement            -655.4   -60.4     1.3      16.8%        17,470    119,163
place, 2eb424f      place           placement            -711.1   -20.5     1.4      6.72%        16,564    112,557
==================  ==============  ===================  =======  ========  =======  ===========  ========  ========

\* At ``PEERS`` = 2, before the scan swap. The record gives every ``PEERS``.

2. Not run
==========

No run has reached the clock tree or routing, so no figure above rests on a
built tree, extracted parasitics or a routed design. The macros have only a
typical view, so every figure that passes through them is an estimate.
