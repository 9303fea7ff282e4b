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
repairs it under the updated kit. The figures below come from ``make signoff`` on commit
``302809b`` (``runs/final.rst``, section 11), where the ECO ran on the closure run's routed
database. That database is not closed, and the ECO did not reach a routed database, so nothing
here is signed off.

2 Banned instances
==================

The frozen netlist holds 40,063 banned instances among 118,346 cells. The table below gives
them by cell as the ECO found them, with their replacement. The ECO netlist was not written,
so no count after the ECO exists, and ``make banned-count`` fails for want of it.

================ ========== ================================
Banned cell      Before     Replacement
================ ========== ================================
NAND2xp33        7,040      NAND2xp5
OAI21xp33        6,083      OAI21xp5
INVxp33          5,747      INVxp67
AOI21xp33        4,748      AOI21xp5
NOR2xp33         4,725      NOR2xp67
OAI221xp5        2,133      OA221x2 and inverter
O2A1O1Ixp33      1,818      O2A1O1Ixp5
NOR3xp33         1,666      NOR3x1
OAI22xp33        1,470      OAI22xp5
AOI221xp5        1,133      AO221x1 and inverter
AOI22xp33        990        AOI22xp5
A2O1A1Ixp33      742        AO32x1 and inverter
OAI31xp33        436        OAI31xp67
NAND3xp33        420        NAND3x1
AOI311xp33       276        AO331x1 and inverter
AOI31xp33        175        AOI31xp67
OAI311xp33       174        OA331x1 and inverter
OAI32xp33        114        OA33x2 and inverter
AOI221x1         110        AO221x2 and inverter
AOI32xp33        63         AO32x1 and inverter
================ ========== ================================

3 Changes
=========

35,318 instances were resized in place and 4,745 were replaced by the complementary cell and an
inverter. Repair then added 2,781 buffers for slew and capacitance and 1,186 hold cells and
resized cells for setup, for 127,064 cells in all (8,718 more than the frozen database).
Legalization with the other 103,754 cells locked placed 22,884 cells and failed on 471
(``DPL-0036``), so no net was rerouted. The sign-off's frozen comparison of cells resized,
added, removed and moved was not run, since it needs the ECO database.

4 Timing and power
==================

The table below gives the flow's own figures at SS and FF (worst of both for hold) on the
closure run's routed database, extracted with the updated rules. The after column is the
repaired checkpoint, whose changed nets are timed on estimates since they have no route.

============================ ================ ================ ================
Figure                       Installed kit    Updated kit      After repair
============================ ================ ================ ================
Setup WNS                    -460.1 ps        -588.0 ps        -322.6 ps
Setup TNS                    -82.7 ns         -173.5 ns        -19.1 ns
Hold WNS                     -33.8 ps         -39.4 ps         +5.0 ps
Cells                        118,346          118,346          127,064
============================ ================ ================ ================

IR drop and power under the updated kit were not measured, since they need the ECO's routed
database and its sign-off.

5 Not changed
=============

The macros, the pins, the outline, the scan chains and every locked cell keep their places.
The frozen RTL and scripts are not changed, and the ECO adds no patch in ``eco/``.
