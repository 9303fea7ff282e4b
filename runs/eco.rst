..
   ==========================================================================
   eco.rst  Trial of the kit update and ECO on the second pass
   ==========================================================================

=====================================================
Run record: kit-update ECO trial on the second pass
=====================================================

1. Purpose
==========

The kit update and the ECO stage were tried on the routed database of the
second full pass (frozen RTL 1a8f19e, ``runs/final.rst``) while the frozen
design is still being closed. The layout is not clean, so the trial shows
what the scripts do and what stops them, not the ECO's final figures. Every
run used two threads or fewer.

2. Kit update
=============

``make kit-update`` selected 34 cells in each of the four Vt flavours, 136 in
all, and scaled 1,845 table rows of the extraction rules. ``make
kit-update-check`` passed, and on the spoiled copy of
``tests/cases/kit_update_bad.toml`` it failed the layer RC, the rules and
the don't-use list, as the case expects.

3. Banned instances
===================

The second pass netlist holds 40,685 banned instances among 122,552 cells.
They are listed below by cell, in both flavours used.

==================  ==========  ====================================
Banned cell         Instances   Replacement
==================  ==========  ====================================
NAND2xp33           7,499       NAND2xp5
OAI21xp33           6,080       OAI21xp5
INVxp33             5,702       INVxp67
NOR2xp33            5,116       NOR2xp67
AOI21xp33           4,811       AOI21xp5
OAI221xp5           2,077       OA221x2 and inverter
O2A1O1Ixp33         1,559       O2A1O1Ixp5
OAI22xp33           1,513       OAI22xp5
NOR3xp33            1,386       NOR3x1
AOI22xp33           990         AOI22xp5
AOI221xp5           863         AO221x1 and inverter
A2O1A1Ixp33         780         AO32x1 and inverter
NAND3xp33           688         NAND3x1
AOI221x1            403         AO221x2 and inverter
OAI31xp33           382         OAI31xp67
OAI311xp33          250         OA331x1 and inverter
AOI311xp33          230         AO331x1 and inverter
AOI31xp33           213         AOI31xp67
AOI32xp33           76          AO32x1 and inverter
OAI32xp33           67          OA33x2 and inverter
==================  ==========  ====================================

4. Replacement and the frozen comparison
========================================

The first script split each five-input cell into two cells (OAI221xp5 into
OAI21xp5 fed by OA21x2, and so on). The sign-off's frozen comparison failed
its logic item on 5,405 registers, each printed as "its logic differs from
``_144508__eco_helper.Y``", because the helper's output has no counterpart in
the frozen netlist, and names of cells given as exceptions matched none of
the changes. A net and a cell of the same name also stopped the netlist
reader. With the cell of the complementary function followed by an
inverter, the same comparison of the swapped database gave 0 changes for
ports, pins, pin order, outline, logic and clock tree, with 4,746 cells
added and 40,685 resized, so the configuration lists no exception.

``scripts/scan_shift_check`` passed on that database's netlist through all
16 chains.

5. Timing and repair
====================

Extracted with the updated rules, the second pass layout times as below at
SS and FF (worst of both). Repair ran on the split variant of section 4,
with the changed nets on wire load, since they have no route yet.

==========================  ==============  ==============  ===========
Figure                      Installed kit   Updated kit     After repair
==========================  ==============  ==============  ===========
Setup WNS (ps)              -706.1          -864.8          -656.0
Setup TNS (ns)              -376.3          -634.8          -250.6
Hold WNS (ps)               -85.8           -104.8          -78.3
Cells                       122,552         122,552         133,069
Cell area (um2)             18,175          18,175          19,551
==========================  ==============  ==============  ===========

The sign-off's timing group, run with the ECO's configuration on the
frozen second pass layout, read the updated rules at every corner (its
corners and parasitics checks passed) and gave the same setup figure as the
flow. Its lines for the slow corner are below.

::

   fail setup/func/SS: -0.8648 ns (at least 0), u_replay.d_bank[0]_reg/QN to u_tx_framer.o_data[213]_reg/D; 3670 of 46072 endpoints miss
   fail hold/func/SS: -0.08754 ns (at least 0), mac_rx_sop[6] to u_rx_writer.start_segment[0]_reg/D; 360 of 46070 endpoints miss
   fail slew/func/SS: 2918 pins over; worst u_replay.g_next[126].entry[4]_reg/D 1.202 ns (at most 0.32)

On the installed kit the same layout had 2,054 pins over the slew limit
(``runs/final.rst``). Hold differs between the two: the flow times SS and FF
in one session and reads -104.8 ps, where the sign-off reads -87.5 ps at SS
and -81.4 ps at FF, one corner a session.

``repair_design`` added 1,973 buffers for 1,777 slew and 168 capacitance
misses. Setup repair resized 3,211 cells (1,677 of them to SLVT) and cloned
20. Hold repair added 3,778 delay cells and stopped at -78.3 ps
(``RSZ-0064``) on the pass-through stage registers.

6. Legalization
===============

With every other cell locked (111,959 cells, those no wider than before
kept in place among them), 21,110 cells had to be legalized. The legalizer
reports the outcome below for a limit of 10 by 2 um.

::

   Diamond Move Success:          16560 ( 78.45%)
   Diamond Move Failure:           4550
   Rip-up and replace Failure:     4482
   Total Placement Failures:       4603

The 4,603 cells that found no free site (``DPL-0036``) are mostly hold
buffers, buffers upsized to BUFx24 and cells of the replacement. With a
limit of 100 by 25 um the legalizer had not ended after 20 minutes in two
runs, and stack samples showed it searching the whole window for each such
cell. The placement stages' limit of 2,000 by 400 um, which the legalizer
reads in microns and which spans the whole die, ran for 8 minutes before it
was stopped. The locked cells leave too little room where the second pass
is packed, so the ECO cannot legalize there without moving old cells or
bounding the repair's growth.

A further test freed the 30,753 old cells within 5 um along the row and
one row of a failing spot. At 10 by 2 um, 1,313 cells still found no site,
among them registers of the replay unit's next-page table in the north
margin, which the second pass packed beyond what any legalization of 10 um
can resolve. The test is not part of the ECO script, which keeps every
other cell locked.

7. Not done
===========

Legalization did not finish, so the incremental global route, the detailed
route, fill, the ECO's GDS and its sign-off were not reached. The pin
comparison that decides which wires stay was not exercised. The sign-off's
timing group read the updated rules at every corner but could not extract
the unrouted trial database (``ODB-0390``).

8. ECO on the closure run
=========================

``make signoff`` ran the ECO chain on the closure run's routed database
(``runs/final.rst``, section 11). It replaced all 40,063 banned instances
(35,318 resized, 4,745 by a complementary cell and an inverter), added
2,781 buffers for slew and capacitance and 1,186 hold cells, and brought
setup at SS from -588.0 to -322.6 ps on the updated kit, with the changed
nets on estimates. Legalization with 103,754 cells locked then failed.

::

   Diamond Move Success:          22849 ( 98.02%)
   Rip-up and replace Failure:      426
   Total Placement Failures:        471
   [ERROR DPL-0036] Detailed placement failed.

The failures fell from 4,603 on the second pass to 471, but the stage
stops on any, so no ECO database was written. ``doc/eco.rst`` summarizes
the figures.

9. Legalization window
======================

The legalizer places a cell within the window that its limit sets around
where the repair put it, and fails the stage on any cell left without a
site. On the closure layout the failures of section 8 lay in the north
margin, 298 of the 471 of them OA221x2 cells of the replacement. The
repaired checkpoint (``12_eco_repaired.odb``) was read again and its cell
area summed in 20 um bins along the margin (rows above 185 um), against
the frozen database without its fillers.

::

   x 100-120 cap   411.1 used   454.8  110.6%
   x 200-220 cap   411.1 used   420.7  102.3%
   x 220-240 cap   410.0 used   440.5  107.5%
   x 240-260 cap   410.0 used   437.7  106.8%

From 100 um to the east edge the margin held 3,083 um2 of cells in 3,293
um2 of rows before the ECO (93.6%), and the ECO added 425 um2 there, two
thirds of it the OA221x2 cells and inverters that replace OAI221xp5 (19
sites for 7). Those cells cannot stay in the margin, and the nearest rows
with room are in the channels 30 to 60 um below it. A limit of 25 um along
the columns cannot reach them.

The same checkpoint was legalized with the ECO's locking at three larger
limits, OpenROAD at 2 threads. The table gives the outcome.

==================  ============  ==============  ============  ============
Limit (um)          Unplaced      Moved > 10 um   Farthest      Time
==================  ============  ==============  ============  ============
100 by 25           471           not counted     not counted   6 min
100 by 60           144           6,337           154.0 um      9 min
150 by 80           8             6,440           196.5 um      7 min
200 by 120          0             6,199           146.0 um      7 min
==================  ============  ==============  ============  ============

The ECO's limit is now 200 by 120 um, the smallest of these that places
every cell. The other cells stay locked, as the specification asks. The
cost is that 6,199 cells land over 10 um from where the repair timed them
and the wire length of the placement grows by 22%. A smaller replacement
of OAI221xp5 (an OR2x2 into an OAI211xp5, 12 sites) would have added a
third less area, but it is not a size, buffer or inverter pair, so the
sign-off's logic comparison would need each such cell as an exception,
and it was not tried.

10. ECO on the closure run, routed
==================================

``make eco-gds`` with ``ROUTE_GATE=0 ROUTE_END_ITERATION=0`` and 12
threads ran the chain on the closure run's routed database in the clean
clone of that run, at commit ``29392de``. Replacement and repair gave the
figures of section 8 again, to the last digit, and legalization placed all
23,310 new and resized cells. The stage then removed the wires of the
58,216 nets whose pins had changed or moved (49,498 of them routed).

With the route gate off, ``13_eco_route`` removes the wires of every other
signal net (72,448), routes globally with the frozen flow's settings and
runs one detailed-route pass. An incremental global route of the ECO's
nets is not attempted on this layout, since on the frozen layout one did
not end in 25 minutes. The global route came out far worse than the
frozen one, as the moved cells stretch their nets::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        633459   571604      90.24%     35 /  2 / 157700
   M3        864968   859840      99.41%      1 / 84 / 145231
   M4        711235   701633      98.65%     29 /  1 / 167812
   M5        970336   802150      82.67%      3 / 29 / 74572
   M6        971117   857777      88.33%     17 /  1 / 87000
   M7        921856   589003      63.89%      2 / 18 / 34744
   Total    5072971  4382007      86.38%     87 / 135 / 667059

The detailed-route pass took 58 minutes at 12 threads and left 1,432,980
violations. Fill, extraction with the updated rules and the GDS followed
(``14_eco_final``, ``15_eco_gds``).

==========================  ==================  ==================
Figure                      Frozen (closure)    ECO
==========================  ==================  ==================
Cells, fillers aside        118,346             127,064
Global route overflow       309,189 trk         667,059 trk
Global route demand         3,649,365           4,382,007
Router violations, 1 pass   718,412             1,432,980
Setup WNS, flow, SS         see note            -2,099.4 ps
==========================  ==================  ==================

The flow's own final report of the frozen layout reads +149.7 ps of setup
slack where its sign-off reads -460.1 ps. That report never read the SPEF
that it wrote (``runs/timer.rst``), so the sign-off's figures below are
the ones compared.

``signoff run signoff/ctb_eco.toml --record -j 12`` then ran on the ECO
database in the same clone. It took 105 minutes, most of it in two timing
audits on one thread (30 minutes each, against 3 for the frozen layout).
Its verdict was SIGNOFF FAIL with 23 groups passing, since the pending
list had no rows for ``ctb_eco`` yet. The failed groups are routing, DRC,
LVS, slack, clocks and electrical, now each a pending row. The frozen
group passed, with no exception listed, and counted 8,718 cells added,
41,449 resized, 14,051 moved, none removed and 126,081 nets rerouted. The
record group wrote 50 figures to ``runs/signoff.csv``.

::

   FAIL  slack        22 of 30 items passed, 1856 s
         fail setup/func/SS: -2.0994 ns (at least 0), u_replay.send_sequence[1]_reg/QN to u_replay.send_left[3]_reg/D; 2071 of 46276 endpoints miss, by 628.9 ns in all
   PASS  frozen       6 of 6 items passed, 290 s
   PASS  ir           2 of 2 items passed, 1482 s
   SIGNOFF FAIL ctb_eco (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The project's checks of the ECO database gave the results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``make banned-count``      Pass, no banned instance among 188,533 in the netlist
``make scan-shift-eco``    Pass, 16 chains (15 of 1,408 registers and 1 of 109)
``make slvt-share-eco``    Pass, 6.75% of 127,064 instances against 28%
``make views-eco``         LEF and SDC checks pass, the Liberty check fails at 21 ports
=========================  ==========================================================

11. Not done
============

* The ECO database is not signed off and is not fit for hand-off. Its
  wiring is worse than the frozen layout's on every routing figure, and
  its setup at SS is -2.099 ns against -0.460 ns.
* No repair ran on the routed ECO database, since the post-route stage
  passes an open layout on unrepaired.
* The ECO chain, its sign-off and its checks ran one by one in the clone
  of the closure run, whose frozen stages were up to date. ``make signoff``
  then ran as one command at ``b9cd9d3``. Its frozen lane gave SIGNOFF
  OPEN for ``ctb`` with 23 groups passing, but its ECO lane had not ended
  when this record was written, so no verdict of that lane is recorded.
* A replacement that grows the cells less (section 9) and room left in
  the frozen floorplan for the ECO were not tried.
