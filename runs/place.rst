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

5. Credit reservation of DR-23
==============================

``make place THREADS=2`` ran on three commits with this flow and outline:
``8ae1c7b`` before DR-23, ``4d6bc26`` with the reservation in the scheduler,
and ``79d971b`` with the reservation in the replay unit. The first two ran in
another build folder, the third in this branch's.

On ``4d6bc26`` four families missed, all replay walker and table paths that
pass through none of the new logic. The worst, ``walk_page[14]`` to
``walk_page_low[0]``, crossed from the channel west of bank 1 (x = 145 um)
to the channel east of bank 2 (x = 221 um) five times, and ended in eight
wire buffers. The 97 table control registers (``i_row``, ``read_row``,
``list_head``, ``list_tail``, ``fresh_count``, ``table_write_index``,
``walk_after_page`` and ``issue_after_row``) had moved from a mean x of
149 um to 221 um, while the scheduler's 24 reservation registers sat in the
west channel at y = 70 um, 40 um north of the rest of the scheduler. The
reservation read 62 bits of space state (``window_open``, ``space_cap``,
``space_pool``, ``credit_return``) from the replay unit.

Commit ``79d971b`` keeps the reservation counters and the room check in the
replay unit, which counts the registered ``cxl_m2s_credit`` pulses and sends
one room bit per peer, as before DR-23. The crossing is 3 bits per peer. The
table control registers return to a mean x of 145 um.

==============================  ================  ================  ================
Figure                          ``8ae1c7b``       ``4d6bc26``       ``79d971b``
==============================  ================  ================  ================
Standard cells, synthesis       93,427            94,852            94,678
Standard cells, placed          108,438           110,356           110,275
Setup WNS, stage 7_repair       -263.3 ps         -421.8 ps         -373.6 ps
Setup WNS, placed               -8.9 ps           -127.5 ps         -6.2 ps
Setup TNS, placed               -17.2 ps          -437.4 ps         -14.0 ps
Hold WNS (ideal clocks)         +1.0 ps           +1.2 ps           +1.2 ps
SLVT share                      2.10%             2.77%             2.39%
==============================  ================  ================  ================

The families that still miss on ``79d971b`` are these (slack in ps, cells
on the path with buffers, endpoints)::

   -6.2  13  1  u_tx_framer.select_q_peer[0] -> u_replay.i_last
   -5.5  32  1  u_replay.flush_pending[1] -> u_replay.retry_limit[1]
   -2.4  18  1  u_replay.i_peer[0] -> u_replay.i_row_low[4]

The placement report check, the floorplan check (40.3% after the scan
swap, 52.0% placed, 16 chains), the SLVT share (2,634 of 110,275
instances), the four-state reset simulation and the early sign-off (5 groups
passed, 95,870 timed endpoints, 14 exceptions) pass on ``79d971b``. The
sign-off's lock, design, bench and mutants groups pass on the same RTL (all
16 bench items, 49 mutants caught, 2 proved equivalent and one survivor in
the restore unit's ``completion_read``, which is not in the moved logic). No
mutant was drawn in the moved logic. One run is not a margin (section 2), and
the cause above is read from the placed positions, not proved by a placement
of the old RTL with the reservation registers fixed.
