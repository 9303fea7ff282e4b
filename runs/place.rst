..
   ==========================================================================
   place.rst  Placed design of the current flow
   ==========================================================================

===================================
Run record: placed design
===================================

1. Run
======

``make place`` ran every stage from synthesis to placement on commit
``1a8f19e`` (``PEERS`` = 2, its default, outline frozen at 287.820 x
221.400 um), with OpenROAD pinned at 4 threads from the floorplan to scan
stitching and at 1 thread for the two repair stages. The placement report
check, the floorplan check, the SLVT share, the four-state reset simulation
and the early sign-off then ran on the placed database. The picture is
``runs/place.png`` (macros in brown, standard cells in blue).

.. image:: place.png
   :width: 400

2. Cause and fix
================

On commit ``2eb424f`` the worst paths gathered the replay unit's 256-entry
next-page table into one register in one cycle (-711.1 ps). The placer
spreads the 2,048 table flip-flops over about 240 um of the north margin, so
two thirds of those paths were wire buffers. Four changes followed, each
judged by a placed run.

* Commit ``84a57f2`` reads the table in two registered stages (a select
  within each group of 16 entries, then the group), and registers the frame
  flags that the framer's peer choice reads. A pop and a page release now
  wait two cycles after their page moved (specification, Replay buffer).
  The remap, restore, unpacker and scheduler paths were shortened in
  ``34dbd12`` without a change of cycle behaviour. The outline moved to 40%
  utilization after the first global route (``runs/route.rst``).
* Commit ``ad12be4`` makes the write decision for each peer and picks it
  last, so the scheduler's peer state no longer reaches the free-list head
  through the whole decision.
* Commit ``1a8f19e`` gives the replay unit a local copy of each page cap,
  whose register sits across the die.

==============================  ================  ================  ================  ================
Figure                          ``2eb424f``       ``84a57f2``       ``ad12be4``       ``1a8f19e``
==============================  ================  ================  ================  ================
Die (um)                        269.946 x         287.820 x         287.820 x         287.820 x
                                207.630           221.400           221.400           221.400
Utilization after scan swap     51.7% (52%)       39.9% (40%)       40.0% (40%)       40.0% (40%)
Standard cells, synthesis       94,694            n/a               n/a               93,427
Standard cells, placed          112,557           108,826           109,107           108,438
Cell area, placed (um2)         16,564            16,524            16,408            16,370
Setup WNS                       -711.1 ps         -126.0 ps         -97.9 ps          -8.9 ps
Setup TNS                       -20.5 ns          -0.42 ns          -0.75 ns          -0.017 ns
Hold WNS (ideal clocks)         +1.4 ps           +1.2 ps           +1.1 ps           +1.0 ps
SLVT share                      4.88%             1.90%             2.92%             2.10%
Global placement overflow       6.72% of tiles    2.79% of tiles    n/a               1.68% of tiles
==============================  ================  ================  ================  ================

The three families that still miss on ``1a8f19e`` are these (slack in ps,
cells on the path with buffers, endpoints)::

   -8.9  22  2  u_replay.walk_sequence[3] -> u_replay.walk_sequence[25]
   -2.8  25  1  u_replay.send_sequence[1] -> u_replay.send_left[3]
   -2.5  22  1  u_replay.walk_page[10] -> u_replay.frame_replay[1]

The placed slack at SS, -8.9 ps, is within the target of -50 ps. Runs of
nearly the same RTL moved by up to 250 ps on single paths whose wires the
placer laid differently, so one run is not a margin.

3. Checks
=========

Scan stitching built 16 chains, 15 of 1,401 or 1,402 ``clk`` registers and
one of 109 ``ring_clk`` registers. The checks below ran on this database.

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``check_place_reports``            Pass: no unconstrained endpoint, no unmatched name, 16 legal
                                   macros, every supply pin connected
``floorplan_check``                Pass, 8 items: 40.0% after the scan swap (51.4% placed),
                                   ratio 1.3000, chains 1,401 to 1,402 and 109
``slvt_share``                     Pass: 2,272 of 108,438 instances (2.10%, limit 28%)
``x_check``                        Pass: no control output unknown after the resets
``signoff run --early``            SIGNOFF PARTIAL, 5 groups passed and none failed (95,462 timed
                                   endpoints, 14 exceptions)
=================================  ==============================================================

4. Not checked and weaknesses
=============================

The cell count is nearly twice the plan's 50,000. The setup repair is
bounded (20% of the violating endpoints, 3,000 iterations). This placement
was not taken through the clock tree or routing: the full pass of
``runs/final.rst`` ran on ``84a57f2``.
