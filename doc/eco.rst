..
   ==========================================================================
   eco.rst  Kit-update ECO summary of the Duboisia-CTB block
   ==========================================================================

=====================================
Duboisia-CTB kit-update ECO summary
=====================================

1 Scope
=======

The kit update bans every xp33 cell and every AOI or OAI cell of five or more inputs, in all Vt
flavours, and raises wire capacitance by 15% on M2 to M5 and by 10% on M6 and M7 (specification,
Kit update and ECO). The ECO replaces the banned instances of the routed frozen database and
repairs it under the updated kit. The figures below come from ``make eco-gds`` and
``signoff run signoff/ctb_eco.toml --record`` at commit ``29392de``, run on the closure run's
routed database in the clone of that run (ECO run record, section 10). That database is not
closed, so the ECO ran with the route gate off, and nothing here is signed off.

2 Banned instances
==================

The frozen netlist holds 40,063 banned instances among 118,346 cells, and the ECO netlist holds
none among 127,064 (``make banned-count``). The table below gives them by cell with their
replacement.

================ ========== ========== ================================
Banned cell      Before     After      Replacement
================ ========== ========== ================================
NAND2xp33        7,040      0          NAND2xp5
OAI21xp33        6,083      0          OAI21xp5
INVxp33          5,747      0          INVxp67
AOI21xp33        4,748      0          AOI21xp5
NOR2xp33         4,725      0          NOR2xp67
OAI221xp5        2,133      0          OA221x2 and inverter
O2A1O1Ixp33      1,818      0          O2A1O1Ixp5
NOR3xp33         1,666      0          NOR3x1
OAI22xp33        1,470      0          OAI22xp5
AOI221xp5        1,133      0          AO221x1 and inverter
AOI22xp33        990        0          AOI22xp5
A2O1A1Ixp33      742        0          AO32x1 and inverter
OAI31xp33        436        0          OAI31xp67
NAND3xp33        420        0          NAND3x1
AOI311xp33       276        0          AO331x1 and inverter
AOI31xp33        175        0          AOI31xp67
OAI311xp33       174        0          OA331x1 and inverter
OAI32xp33        114        0          OA33x2 and inverter
AOI221x1         110        0          AO221x2 and inverter
AOI32xp33        63         0          AO32x1 and inverter
================ ========== ========== ================================

3 Changes
=========

35,318 instances were resized in place and 4,745 were replaced by the complementary cell and an
inverter. Repair then added 2,781 buffers for slew and capacitance and 1,186 hold cells and
resized cells for setup, for 127,064 cells in all (8,718 more than the frozen database). The
sign-off's frozen group passed with no exception listed. It holds ports, pins, pin order,
outline, logic and clock tree to the frozen database, and it counts the changes below.

============================== ============
Figure                         ECO
============================== ============
Cells added                    8,718
Cells removed                  0
Cells resized                  41,449
Cells moved                    14,051
Nets rerouted                  126,081
============================== ============

Legalization with the other 103,754 cells locked placed all 23,310 new and resized cells within
200 by 120 um. The frozen layout's north margin had no room left for them, so 6,199 landed over
10 um from where the repair timed them (146 um at most) and the placement's wire length grew by
22% (ECO run record, section 9). With the route gate off every signal net was routed again in
one detailed-route pass, which left 1,432,980 router violations over a global route 667,059
tracks over capacity, against 718,412 and 309,189 on the frozen layout.

4 Timing and power
==================

The table below gives the sign-off's figures of the frozen layout on the installed kit
(``ctb``, commit ``aabebac``) and of the ECO database on the updated kit (``ctb_eco``, commit
``29392de``). Both rest on wiring with router violations, and the macros have typical views
only, so every timing figure is an estimate.

============================== ==================== ====================
Figure                         Frozen, installed    ECO, updated kit
============================== ==================== ====================
Setup WNS, func SS             -460.1 ps            -2,099.4 ps
Setup WNS, func TT             -44.6 ps             -1,349.0 ps
Hold WNS, SS                   -61.5 ps             -39.8 ps
Hold WNS, FF                   -52.0 ps             -38.8 ps
Port registers from the mean   67.1 ps              97.9 ps
Clock-pin slew, TT             140.9 ps             224.9 ps
Static IR drop, VDD            1.95%                2.08%
Power at TT                    216.6 mW             222.8 mW
Leakage at TT                  2.31 mW              2.37 mW
Cell area                      17,863 um2           19,240 um2
Router checker markers         198,422              206,830
LVS shorts                     2,807                2,509
============================== ==================== ====================

Before legalization the repaired checkpoint, timed on the frozen wires extracted with the
updated rules and the changed nets on estimates, stood at -322.6 ps of setup and +5.0 ps of hold
at SS. The loss after it came with the cells that legalization moved and the new route, and no
repair ran on the routed ECO database.

5 Not changed
=============

The macros, the pins, the outline, the scan chains and every locked cell keep their places.
The frozen RTL and scripts are not changed, and the ECO adds no patch in ``eco/``.
