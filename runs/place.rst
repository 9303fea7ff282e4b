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
``2eb424f`` (``PEERS`` = 2, its default), with OpenROAD pinned at 8 threads
from the floorplan to scan stitching and at 1 thread for the two repair
stages, and then the placement report check. The flow took about 10
minutes of wall time. The placed database is ``build/ctb/7_place.odb``,
and its picture is ``runs/place.png`` (macros in brown, standard cells in
blue).

.. image:: place.png
   :width: 400

2. Cause and fix
================

On commit ``7c3c3b1`` the worst paths read the replay unit's 256-entry
next-page table and used the result in the same cycle. The placed path
report showed two costs on them. The index register of each read drove
about 2,055 gate inputs through a buffer tree of about 700 ps, and the
framer's choice of peer was followed by a table read in the same cycle.

Commit ``2eb424f`` holds the page after each peer's send page in a
register of that peer, so the peer choice reads no table, and gives each
remaining read a registered one-hot index (fanout of one index flop about
70). The replay unit fell from about 38,700 to 32,400 cells. The table
below gives both runs.

==============================  ======================  ======================
Figure                          ``7c3c3b1``             ``2eb424f``
==============================  ======================  ======================
Die                             272.754 x 209.790 um    269.946 x 207.630 um
Standard cells, synthesis       100,869                 94,694
Standard cells, placed          119,163                 112,557
Cell area, placed               17,470 um2              16,564 um2
Utilization after scan swap     51.9% (plan 52%)        51.7% (plan 52%)
Setup WNS                       -655.4 ps               -711.1 ps
Setup TNS                       -60.4 ns                -20.5 ns
Hold WNS (ideal clocks)         +1.3 ps                 +1.4 ps
SLVT share                      4.17% (limit 28%)       4.88% (limit 28%)
Global placement overflow       16.8% of tiles          6.72% of tiles
==============================  ======================  ======================

TNS fell to a third, the overflow estimate to 6.7% of the tiles and the
cells by 6,600, but the worst slack grew by 56 ps. The worst families on
``2eb424f`` are these (slack in ps, cells on the path with buffers,
endpoints)::

   -711.1  48  13  u_replay.walk_page_low[26] -> u_replay.walk_after[13]
   -693.1  48   8  u_replay.list_head_low[11] -> u_replay.list_after[4]
   -473.9  43   3  u_replay.walk_page_high[11] -> u_replay.walk_after[5]
   -453.8  42   1  u_replay.i_row_high[0] -> u_replay.issue_after[0]
   -441.1  43   7  u_replay.i_row_low[5] -> u_replay.issue_after[3]
    -96.0  18  27  u_tx_framer.read_hold -> u_replay.committed[18]

What is left in the first five is the gather of the 2,048 table bits into
one 8-bit register in one cycle, spread over the placed table. A read in
two registered stages would remove it, but it makes a page release and a
pop wait two cycles after their page moves, where the specification now
states one. That change is not made.

3. Checks
=========

On the ``2eb424f`` database ``check_place_reports`` passed (no
unconstrained endpoint, no constraint name that matches nothing, 16 legal
macros, every supply pin connected, every cell placed).
``floorplan_check`` passed all eight items, with 16 chains of 1,355 to
1,356 registers on ``clk`` and 109 on ``ring_clk``. ``slvt_share`` passed
at 4.88%. The sign-off's size check passed at 94,694 cells (bar 150,000).
The early sign-off run gave SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passed and none failed (92,726 timed
endpoints, 14 exceptions).
The bad cases of ``check_place_reports``, ``floorplan_check`` and
``scan_shift_check`` were seen to fail on earlier runs of this session, and
``make ci`` on a clean clone of commit ``fab3fda`` (RTL of ``7c3c3b1``)
passed all seven of its checks in 16 minutes, and on a clean clone of
commit ``fd18f7a`` (RTL of ``2eb424f``), with an empty home folder, in 21
minutes. That second run placed the design with the same figures as the
run above (WNS -711.1 ps, TNS -20.5 ns, 112,557 cells), so the flow repeats
exactly at its pinned thread counts.

4. Not checked and weaknesses
=============================

The cell count is nearly twice the plan's 50,000. The setup repair is
bounded (20% of the violating endpoints, 3,000 iterations), so TNS is not
the flow's best. No global route was completed on either run. Hold, the
clock tree, routing and extraction are not reached.
