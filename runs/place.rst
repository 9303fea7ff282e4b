..
   ==========================================================================
   place.rst  Placed design of the current flow
   ==========================================================================

===================================
Run record: placed design
===================================

1. Run
======

``make ci-place`` ran every stage from synthesis to placement on commit
``7c3c3b1`` (``PEERS`` = 2, its default), with OpenROAD pinned at 8 threads
from the floorplan to scan stitching and at 1 thread for the two repair
stages, and then the placement report check. The flow took 9.5 minutes of wall time. The placed database is
``build/ctb/7_place.odb``, and its picture is ``runs/place.png`` (macros in
brown, standard cells in blue).

.. image:: place.png
   :width: 400

The run before it, on the RTL of about 00:17, gave WNS -732.0 ps with the
per-peer read-ahead of the send page in the replay unit. That read-ahead
failed two bench runs and was taken out, and the other replay table reads
were moved a cycle ahead, which gave the figures below.

2. Results
==========

The table below gives the placed design's figures at SS (0.63 V, 100 C)
with 5% OCV, 30 ps setup and 8 ps hold uncertainty, ideal clocks and
estimated parasitics. The earlier run's figures are given beside them.

==============================  ======================  ======================
Figure                          ``7c3c3b1``             RTL of 00:17
==============================  ======================  ======================
Die                             272.754 x 209.790 um    272.754 x 209.790 um
Standard cells, synthesis       100,869                 104,180
Standard cells, placed          119,163                 122,361
Cell area, placed               17,470 um2              17,816 um2
Utilization after scan swap     51.9% (plan 52%)        52.0%
Setup WNS / TNS                 -655.4 ps / -60.4 ns    -732.0 ps / -33.1 ns
Hold WNS (ideal clocks)         +1.3 ps                 +1.2 ps
SLVT share                      4.17% (limit 28%)       4.48%
Global placement overflow       16.8% of tiles          19.0% of tiles
==============================  ======================  ======================

The worst families of paths were these (slack in ps, logic levels,
endpoints)::

   -655.4  37  16  u_replay.walk_page[0] -> u_replay.walk_after[2]
   -554.3  39   8  u_tx_framer.select_q_peer[1] -> u_replay.i_row[5]
   -543.7  34   4  u_replay.i_row[0] -> u_replay.issue_after[7]
   -543.1  38   4  u_tx_framer.select_q_peer[0] -> u_replay.issue_after[0]
   -419.2  29   8  u_replay.list_head[0] -> u_replay.list_after[2]
   -216.7  22  22  u_replay.next_sequence[16] -> u_replay.pending_sequence[15]
   -202.8  24   9  tracker macro rdata_out[16] -> u_rx_restore.pending_tag[8]

The first five read the replay unit's next-page table (a 256-to-1 choice of
flip-flops) and use the result in the same cycle. They are longer than the
period at SS before any wire is added, so they stay with the RTL. The
placed target of -50 ps is not met.

3. Checks
=========

``check_place_reports`` passed (no unconstrained endpoint, no constraint
name that matches nothing, 16 legal macros, every supply pin connected,
every cell placed). ``floorplan_check`` passed all eight items, with 16
chains of 1,340 to 1,341 registers on ``clk`` and 109 on ``ring_clk``.
``slvt_share`` passed at 4.17%. The early sign-off run gave SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passed and
none failed (91,814 timed endpoints, 14 exceptions). The bad cases of
``check_place_reports``, ``floorplan_check`` and ``scan_shift_check`` were
seen to fail on the run before this one.

4. Not checked and weaknesses
=============================

The cell count is twice the plan's 50,000 at synthesis. The size check of
the sign-off allows 1.5 times the 100,000 cells of the limits and passed
at 104,180 on the earlier run. The global placement's congestion estimate
is high, and a trial global route on the earlier run was still removing
overflow after 14 minutes when it was stopped, so the design is expected
to overflow M2 to M7 as placed. The setup repair is bounded (20% of the
violating endpoints, 3,000 iterations), so TNS is not the flow's best.
Hold, the clock tree, routing and extraction are not reached.
