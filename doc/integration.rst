=================================
Duboisia-CTB integration notes
=================================

1 Instance
==========

Duboisia-CTB (module ``ctb``) is the CXL.mem-over-Ethernet tunnel bridge. The chip holds four
instances, one for each 400GbE port. Each instance connects the CXL link layer on its west edge
to the MAC client of its port on its east edge and serves the remote memory peers that its
parameter sets. The block is delivered hardened, as one flat level, with the views listed in
section 9.

The block has one parameter, given below. It is fixed in the hardened views.

=========== ======= ========= ===========================================================
Parameter   Range   Delivered Effect
=========== ======= ========= ===========================================================
``PEERS``   2 to 8  2         Number of peers, and the width of ``cxl_m2s_credit`` and
                              ``cxl_s2m_credit``
=========== ======= ========= ===========================================================

The value was set after the first synthesis to the one whose cell count comes nearest 50,000
instances (``runs/peers.rst``). Peer numbers on ``cxl_m2s_peer`` and ``cxl_s2m_peer`` are
3 bits wide at every value.

The views of section 9 are built by ``make signoff`` from the routed database of the closure
run on the 52% outline (``runs/final.rst``, section 11). That layout is not signed off. Its
routing, DRC, LVS, slack, clock and electrical items are open in ``signoff/pending``. On it the
LEF check and the stand-alone SDC check passed, and the Liberty check failed setup at two ports
by up to 10.49 ps against its 10 ps tolerance (hold within 8.26 ps). The other timing figures
and the chain lengths below still come from the views run on the second full pass
(``runs/views.rst``) and were not refreshed. The closure run's chains are 15 of 1,408 registers
on ``clk`` and one of 109 on ``ring_clk``. Every figure describes a layout with router
violations and serves to show the views and their checks, not the final block.

The ports, the register ring protocol and the registers are specified in the Duboisia-CTB
interface specification. The design itself is described in the Duboisia-CTB specification.

2 Clocks and resets
===================

2.1 Clocks
----------

The block takes the two clocks below. They are asynchronous to each other, and the block
crosses between them internally.

============== ====================== ======================
Port           Functional mode        Scan shift mode
============== ====================== ======================
``clk``        1.0 GHz                100 MHz
``ring_clk``   100 MHz                100 MHz
============== ====================== ======================

Each clock reaches the registers through the block's own tree. The table below gives the
insertion delay from the clock pin as the Liberty abstracts carry it (nominal, rising edge,
earliest and latest sink), and the mean arrival at the registers with the 5% variation of the
constraints. Both come from the views run on the second pass (``runs/views.rst``), with an
ideal edge at the clock pin.

========= =========== ===================== ===================== =====================
Clock     Figure      SS (ps)               TT (ps)               FF (ps)
========= =========== ===================== ===================== =====================
clk       Insertion   326 to 602            240 to 488            191 to 423
clk       Mean        465                   365                   308
ring_clk  Insertion   83 to 106             67 to 88              58 to 78
ring_clk  Mean        90                    73                    63
========= =========== ===================== ===================== =====================

The insertion is the spread of arrival over the clock sinks that ``write_timing_model`` counts,
earliest to latest. The chip balances its own tree to the mean arrival, since every port budget
of section 6 counts from it.

2.2 Resets
----------

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Each is synchronized inside the block in its own domain, so it may be asserted
and released with no phase relation to either clock. Each reset must be held low for at least
40 ns (4 ``ring_clk`` cycles). The two may be applied together or each alone, as given below.

============== =============================================================================
Reset alone    Effect
============== =============================================================================
``rst_n``      Clears every core register, including the register file. Every peer returns
               to Disabled and stays out of the Up state for at least the quiet time. Ring
               accesses during the reset end with an error status.
``ring_rst_n`` Clears the ring node, which forgets its node number. The register file keeps
               its values, and a core access in progress ends without changing a register.
============== =============================================================================

No port accepts a transfer while the logic behind it is in reset. During a core reset
``cxl_m2s_ready``, ``cxl_m2s_credit``, ``cxl_s2m_valid`` and ``mac_tx_valid`` are low and
received MAC beats are ignored. During a ring reset ``ring_out_valid`` is low. The pass-through
has no reset and keeps running.

A core reset clears the ``ENABLE`` register, so every peer must be enabled again. No peer
reaches the Up state within the quiet time after the reset (``QUIET_TIME``, 17,920 cycles at its
reset value). The timer is loaded at the reset. Software that sets a shorter retry timeout
and knows a shorter round trip may write a shorter ``QUIET_TIME`` that still meets the
quiet-time rule of the link protocol, and then set and clear each peer's enable bit once, which
restarts the peer's timer from the new value.

3 Register ring
===============

The register ring is a daisy chain on ``ring_clk``. The ring master drives ``ring_in_*`` of
the first node, each node's ``ring_out_*`` drives ``ring_in_*`` of the next, and the last
node's ``ring_out_*`` returns to the master. Each node passes a packet on with one cycle of
delay.

After a ring reset every node has node number 63 until it is enumerated. The master numbers
the nodes by sending one enumerate packet with the first node number. Each node takes the
number in the packet and passes the packet on with the number plus one, so the packet that
returns to the master gives the first free number. Node numbers are 6 bits wide, so one ring
can hold nodes 0 to 62. The master keeps at most one request outstanding.

The packet format is given in the Duboisia-CTB interface specification, section 1.6, and the
registers in section 2.1.

4 Pins
======

The ports are placed on the edges below. Signals use M1 to M7. The west and east pins are on
M4 and the north and south pins on M5, each 0.024 um wide and 0.084 um deep at the die edge.
Their positions are given in the LEF abstract.

========== ========================================================================================
Edge       Ports
========== ========================================================================================
West       ``cxl_*``, to the CXL link layer
East       ``mac_*``, to the MAC client
North      ``pt_in``, from the neighbor
South      ``pt_out``, to the neighbor, ``ring_in_*``, ``ring_out_*``, ``clk``, ``rst_n``,
           ``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
========== ========================================================================================

5 Pass-through
==============

A neighbor's 576-bit bus enters on ``pt_in`` at the north edge and leaves on ``pt_out`` at the
south edge. ``pt_out`` equals ``pt_in`` delayed by exactly two ``clk`` cycles, with no reset and
no enable, so the bus keeps its latency through either reset. The two register stages sit in
the north and south margins of the block, and each edge has a budget of 450 ps.

The pass-through arcs of the Liberty abstracts of the views run (``runs/views.rst``) are given
below, from the clock pin with an ideal edge, the output delays at 5.76 fF. The setup constraint is negative because the registers
are clocked after the clock pin by the insertion delay, and the hold constraint is large for
the same reason. The chip meets them by balancing its tree to the mean arrival.

============================= ===================== ===================== =====================
Arc                           SS (ps)               TT (ps)               FF (ps)
============================= ===================== ===================== =====================
``pt_in`` setup               -373 to -182          -293 to -128          -251 to -97
``pt_in`` hold                275 to 471            199 to 371            160 to 316
``pt_out`` delay, maximum     564 to 753            429 to 588            353 to 493
``pt_out`` delay, minimum     493 to 660            376 to 515            309 to 433
============================= ===================== ===================== =====================

On the second pass the block's own timing within the budgets gives ``pt_in`` a hold slack of
-62.8 ps at SS and -45.1 ps at FF, and ``pt_out`` a hold slack of 49.0 ps and 15.3 ps. Setup
has at least 186 ps at every corner. The hold miss at ``pt_in`` is part of the open hold
item of that layout.

6 Timing at the ports
=====================

The chip must meet the budgets below, which are the share of each period taken outside the
block. Every budget is referred to the mean clock arrival at the block's registers, so the
chip balances its clock tree to those registers and not to the block's clock pin. The minimum
input and output delays are 0 ns.

================================ ============== ========= =====================
Ports                            Clock          Period    Budget (in and out)
================================ ============== ========= =====================
``cxl_*``                        ``clk``        1.0 ns    400 ps
``mac_*``                        ``clk``        1.0 ns    500 ps
``pt_in``, ``pt_out``            ``clk``        1.0 ns    450 ps
``ring_in_*``, ``ring_out_*``    ``ring_clk``   10 ns     4 ns
================================ ============== ========= =====================

Every input is characterized as driven by BUFx2_ASAP7_75t_L, and every output as loaded by
5 fF.

The stand-alone constraints of section 9 give these budgets as numbers. Each input delay is
its budget plus the clock arrival at the register that the flow's constraints count from, and
each output delay is its budget less that arrival, late for the maximum and early for the
minimum. The arrival depends on the corner, so the constraints hold a table of it for SS, TT
and FF and select one by the Tcl variable ``ctb_corner``.

The Liberty abstracts carry the block's 5% variation and the macros' 10%, so the chip sets a
derate of 1.0 on the block's instance. For hold at the outputs the chip reads the abstract for
minimum delays beside the one for maximum delays (in OpenSTA, ``read_liberty -max`` and
``read_liberty -min``). With the maximum abstract alone, hold at the outputs is optimistic by
up to 118 ps at SS.

7 Scan
======

The block has full scan in 16 chains. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 14 hold the ``clk`` registers and shift on ``clk``, and chain 15 holds the
``ring_clk`` registers and shifts on ``ring_clk``. Both clocks run at 100 MHz in shift mode.
``scan_en`` is high in shift mode and must be low in functional mode. It also drives the test
enable of every clock gate, so every register shifts.

In shift mode every scan port has a budget of 4 ns, in and out, on the clock of its chain. In
functional mode the scan ports of chains 0 to 14 have 400 ps on ``clk`` and those of chain 15
have 4 ns on ``ring_clk``. The functional ports keep the budgets of section 6 in shift mode.

The chains are stitched by location after global placement and keep their order through the
ECO. Their lengths on the second pass (``runs/final.rst``) are given below.

=========== ============= ==================
Chains      Clock         Registers each
=========== ============= ==================
0 to 2      ``clk``       1,402
3 to 14     ``clk``       1,401
15          ``ring_clk``  109
=========== ============= ==================

The 21,127 scan registers take 1,402 shift cycles to load every chain.

8 Power
=======

8.1 Supply connection
---------------------

The block has one supply, VDD at 0.7 V, and its ground VSS, with no switched or secondary rail.
Both come in only on M9. Every M9 strap of the block is a supply pin, 1.6 um wide and as tall as
the core, and the pins of one net repeat every 10.8 um with each VSS pin 3.2 um to the west of a
VDD pin. M8 and M9 carry power only and hold no signal wire. The LEF abstract gives every strap
of both layers as a pin shape of its net.

Chip integration connects every pin along its length. The chip's grid on the layer above M9
crosses the block's pins with straps at a pitch of at most 21.6 um, with a via array at every
crossing of a pin of its own net. Pins that are left unconnected still count, since the
block's figure assumes each net fed over all of its pins.

8.2 IR budget
-------------

The static IR drop inside the block is at most 3% on each rail, counted from the block's supply
pins, so the chip's own drop to those pins adds to it. The drop along a pin between two of the
chip's straps belongs to the chip's share. At the 21.6 um pitch it is at most 2.7 mV at the
block's densest point. The block's own drop at its last measurement is given in the
specification (Floorplan, Routing layers and power grid).

The IR analysis assumes the macro powers below at 1 GHz, added to each macro's own power.

====================== ======= ============= =============
Macro                  Count   Each (mW)     Total (mW)
====================== ======= ============= =============
fakeram7_256x256       8       8             64
fakeram7_64x256        4       4             16
fakeregfile_128x64     4       2             8
====================== ======= ============= =============

On the second full pass the bench's workload run gave 214.8 mW at TT for the whole block,
144.4 mW of it in the macros with the figures above included, so each rail carries about
307 mA. That pass's grid, with M7 to M9 at 21.6 um, dropped 6.48% on VDD and 5.47% on VSS
(``runs/final.rst``), and the present grid was sized from it.

9 Hand-off views
================

9.1 Views
---------

``make views`` builds the views of the frozen database in ``build/views/ctb/`` and checks them,
and ``make views-eco`` builds those of the ECO database in ``build/views/ctb_eco/`` in the same
way, with the updated kit's layer RC and extraction rules. The ECO database is the one to
integrate once it passes sign-off. Every view file is listed below.

======================= ================================================================
File                    Contents
======================= ================================================================
``ctb.gds``             Layout of the block, the GDS stream of the final database
``ctb.v``               Gate-level netlist with scan, without supply pins, fill, decap or
                        tap cells
``ctb_power.v``         Gate-level netlist with supply pins and every physical cell
``ctb.lef``             Abstract: outline, signal pins, supply pins on M8 and M9,
                        obstructions on M1 to M7 and their vias over the whole outline
``ctb_SS.lib`` and so   Liberty abstract at SS, TT and FF for maximum delays (library
on                      ``ctb_SS`` and so on, cell ``ctb``)
``ctb_SS_min.lib`` and  Liberty abstract at SS, TT and FF for minimum delays, which differs
so on                   only in the clock-to-output arcs
``ctb_SS.spef`` and so  Parasitics of every signal net at SS, TT and FF
on
``ctb_func.sdc``,       Stand-alone constraints of the ``func`` and ``shift`` modes
``ctb_shift.sdc``
======================= ================================================================

9.2 How the views are made
--------------------------

Every view is made from the routed database (``final.odb``) and its GDS by the scripts named
below, with OpenROAD in one thread and one corner a session.

* The GDS is the stream that ``make gds`` writes. It is copied unchanged.
* ``flow/views_layout.tcl`` writes both netlists with ``write_verilog`` and writes the LEF from
  the database: the signal pins from the block terminals, the supply pins from the M8 and M9
  straps of each supply net, and one obstruction of the whole outline on each of M1 to M7 and
  V1 to V6. It then extracts the parasitics with OpenRCX. The kit has one set of extraction
  rules, so the three SPEF files are one extraction, and they equal the sign-off's own.
* ``flow/views_timing.tcl`` times the block at each corner in each mode with the flow's
  constraints. It records the clock arrival from which the port budgets count and the setup
  and hold slack at every port.
* ``scripts/views_sdc`` writes each stand-alone SDC from the flow's constraints of its mode. It
  replaces the port budgets' reference to the mean-arrival register by the arrival of each
  corner as a number (section 6), propagates the clocks without the flow's switch and keeps
  every other line. It stops on any line that it does not convert.
* The same timing script, on the functional constraints without ``set_driving_cell``, writes
  a nominal model at each corner with ``write_timing_model``. That command leaves the
  constraints' derates out, so its arcs miss the block's 5% variation, and a port's slack
  through it was up to 56 ps (setup) and 79 ps (hold) better than the block's at SS.
  ``scripts/views_liberty fit`` times the model in a top that holds only the block, with the
  same constraints, and moves each port's arcs by the difference between its slack there and
  in the block: the input constraints in both abstracts, the output delays by the setup
  difference in the maximum abstract and by the hold difference in the minimum one. The raw
  resets keep the model's arcs, since their bound ignores the clock latency.

9.3 Checks
----------

``make views`` ends with the three checks below, and ``make views-check-bad`` runs each on a
spoiled copy of its view, which must fail. The results are those of the views run on the
second pass (``runs/views.rst``). The results on the closure run and on its ECO follow the
table.

========================== ========================================================== ==================================
Check                      Method                                                     Result
========================== ========================================================== ==================================
LEF against the GDS        ``scripts/lef_check`` reads the GDS with KLayout. The LEF  Pass: 3,362 signal pins and 2
                           size equals the die, every signal pin shape equals a GDS   supply pins against 3,388 GDS pin
                           pin shape that carries its name and the reverse, every M9  shapes
                           supply shape is a GDS pin shape, every supply shape lies
                           on metal of its own net as traced through M8, V8 and M9
                           from the labels, M1 to M7 are obstructed over the outline
                           and M8 and M9 are not
LEF check, spoiled         ``tests/cases/lef_bad.toml``: one pin one track off, one   Fails signal_pins, gds_pins,
                           M8 strap on the other supply, M6 left open                 supply_pins and obstructions
Liberty against the block  ``scripts/views_liberty check`` times the abstracts in a   Pass at SS, TT and FF: largest
                           top that holds only the block, in OpenSTA with the         difference 7.8 ps (setup) and 5.9
                           stand-alone functional constraints, and compares the setup ps (hold) at SS
                           and hold slack at every port with the block's own timing
                           in the flow's constraints, within 10 ps
Liberty check, spoiled     ``tests/cases/liberty_bad.toml``: one input's setup        Fails setup and hold
                           constraint and one output's delay 20 ps to the optimistic
                           side
SDC against the flow's     ``scripts/views_sdc compare``: the block timed at SS with  Pass in both modes: every port's
                           each stand-alone SDC gives every port the setup and hold   slack within 0.005 ps
                           slack that it has with the flow's constraints
SDC check, spoiled         ``tests/cases/sdc_bad.toml``: the late arrival of ``clk``  Fails at 3,323 ports
                           at SS 10 ps too large
========================== ========================================================== ==================================

The views of the closure run's frozen database (``make views`` in that run) and of its ECO
database (``make views-eco`` at commit ``29392de``, ECO run record, section 10) gave the
results below. Both databases carry router violations, so neither set of views is fit to
integrate.

========================== ====================================== ======================================
Check                      Frozen database                        ECO database
========================== ====================================== ======================================
LEF against the GDS        Pass: 3,362 signal pins and 2 supply   Pass: 3,362 signal pins and 2 supply
                           pins against 3,411 GDS pin shapes      pins against 3,411 GDS pin shapes
SDC against the flow's     Pass in both modes at 3,364 ports      Pass in both modes at 3,364 ports
Liberty against the block  Fails setup at 2 ports, by up to       Fails setup at 18 ports, by up to
                           10.49 ps at ``mac_rx_data[288]``.      12.53 ps at ``mac_rx_empty[20]``, and
                           Hold passes, largest difference        hold at 3 ports, by up to 10.65 ps at
                           8.26 ps                                ``pt_in[423]``
========================== ====================================== ======================================

Run L1 (``make signoff`` on an empty build at commit ``8bcb4e7``, ``runs/make_signoff.rst``)
built the views of its frozen database. The LEF check passed with 3,362 signal pins and 2
supply pins against 3,411 GDS pin shapes, and the SDC check passed in both modes at 3,364
ports. The Liberty check failed setup at 5 ports, by up to 14.28 ps at ``pt_in[285]``, and
hold at 1 port, by 11.75 ps at ``pt_in[37]``. That database carries router violations as well.
Its ECO did not run to a database, so no ECO views came from run L1.

Run U3 (``runs/north_east.rst``) built the views of the present RTL's database, whose wiring
carries 107,570 router violations. The LEF check passed with 3,362 signal pins and 2 supply
pins against 3,411 GDS pin shapes, and the SDC check passed in both modes at 3,364 ports. The
Liberty check failed setup at SS at 17 ports, by up to 16.55 ps at ``pt_in[31]``, and passed
hold at every corner and setup at TT and FF.

The Liberty check compares the abstracts with the timing that the fit started from, so it shows
that the views read back as the block is timed, with the stand-alone constraints and a driving
cell that the fit did not see. It is not an independent characterization. Its 10 ps allow for
the abstract's arcs, which do not follow the slew at the clock pin.

9.4 Not covered
---------------

* The stand-alone constraints are compared with the flow's at SS only. At TT and FF their
  numbers come from the same timing runs but are not timed again.
* The Liberty abstracts model the functional mode only. The raw resets keep nominal arcs, and
  the chip bounds them as the constraints do (Duboisia-CTB specification, Constraints).
* The netlists, the SPEF and the GDS are written by the tools without a check of their own
  here. The sign-off reads the same database for LVS, DRC and its extraction.
* The Liberty check fails on both databases, by up to 12.53 ps against its 10 ps. The cause
  was not traced. The 10 ps allow for the slew at the clock pin, and on both layouts that slew
  is far over the specification's limit.
