..
   ==========================================================================
   place.rst  Placed design of the current flow
   ==========================================================================

===================================
Run record: placed design
===================================

1. Run
======

``make ci-place`` ran every stage from synthesis to placement on the RTL
of the checkout (``PEERS`` = 2, its default) and then the placement report
check. The flow took about twelve minutes: synthesis 1.5, floorplan, scan
swap and grid 1.5, global placement 3, electrical repair 2 and setup
repair 4. The placed database is ``build/ctb/7_place.odb``, and its
picture is ``runs/place.png`` (macros in brown, standard cells in blue).

.. image:: place.png
   :width: 400

2. Results
==========

The table below gives the placed design's figures at SS (0.63 V, 100 C)
with 5% OCV, 30 ps setup and 8 ps hold uncertainty, ideal clocks and
estimated parasitics.

==============================  ==============================
Figure                          Value
==============================  ==============================
Die                             272.754 x 209.790 um (1.3001 to 1)
Standard cells, synthesis       104,180
Standard cells, placed          122,361 (3,344 port buffers, 1,092 scan enable buffers)
Cell area, placed               17,816 um2
Utilization after scan swap     52.0% (plan 52%)
Utilization placed              70.0% of the core left free by the macros
Setup WNS / TNS                 -732.0 ps / -33.1 ns
Violating endpoints             561 after repair (1,283 before)
Hold WNS (ideal clocks)         +1.2 ps
SLVT share                      4.48% (limit 28%)
Global placement congestion     1.62 weighted, 19.0% of tiles over
==============================  ==============================

The worst families of paths were these (cells on the path, buffers
included)::

   -732.0  47  16  u_replay.send_page[0] -> u_replay.send_after[0]
   -688.5  44  16  u_replay.walk_page[1] -> u_replay.walk_after[1]
   -367.2  21   8  u_replay.i_row[0] -> u_replay.issue_after[4]
   -191.0  27   8  u_replay.list_head[1] -> u_replay.list_after[0]
   -182.7  18   3  u_replay.walk_page[8] -> u_replay.list_head[0]
   -118.8  18  81  tracker macro rdata_out[18] -> u_rx_restore.cxl_s2m_data[441]

The first four read the replay unit's next-page table (a 256-to-1 choice of
flops) and use the result in the same cycle. They are longer than the
period at SS before any wire is added, so they were handed to the RTL with
their start, end, depth and slack. The plan fixes long paths in the RTL
while placed slack is worse than 5% of the period, so the placed target of
-50 ps is not met.

3. Checks
=========

``check_place_reports`` passed (no unconstrained endpoint, no constraint
name that matches nothing, 16 legal macros, every supply pin connected,
every cell placed). ``floorplan_check`` passed all eight items, and its bad
case failed the four items it names. ``slvt_share`` passed at 4.48%. The
early sign-off run gave SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passed and none failed.

4. Not checked and weaknesses
=============================

The cell count is above the limits' ceiling of 100,000 already at
synthesis, and grew with the RTL during this work (89,399 to 104,180). The
global placement's congestion estimate is high, and no global route was
run. The setup repair is bounded (20% of the violating endpoints, 3,000
iterations), so TNS is not the flow's best. Hold, the clock tree, routing
and extraction are not reached.
