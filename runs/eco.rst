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
