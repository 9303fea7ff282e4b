=================================
Duboisia-CTB integration notes
=================================

1 Instance
==========

Duboisia-CTB (module ``ctb``) is the CXL.mem-over-Ethernet tunnel bridge. The chip holds four
instances, one for each 400GbE port. Each instance connects the CXL link layer on its west edge
to the MAC client of its port on its east edge and serves up to four remote memory peers. The
block is delivered hardened, as one flat level, with the views listed in section 9.

The block has one parameter, given below. It is fixed in the hardened views.

=========== ======= ======= ===========================================================
Parameter   Range   Planned Effect
=========== ======= ======= ===========================================================
``PEERS``   2 to 8  4       Number of peers, and the width of ``cxl_m2s_credit`` and
                            ``cxl_s2m_credit``
=========== ======= ======= ===========================================================

The value is set after the first synthesis to the one whose cell count comes nearest 50,000
instances. That synthesis has not been run yet, so the delivered value is not decided. Peer
numbers on ``cxl_m2s_peer`` and ``cxl_s2m_peer`` are 3 bits wide at every value.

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

The insertion delay of the block's clock trees is not measured yet. The first clock tree run
will give it, and the Liberty abstract carries it.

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

The ports are placed on the edges below. Signals use M1 to M7. Pin layers and positions are
set by the floorplan run and given in the LEF abstract.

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

The chain lengths are not measured yet. The scan stitching run after global placement will
give them.

8 Power
=======

The supply pins are on the M8 and M9 mesh, which carries power only. The static IR drop inside
the block is at most 3% on each rail, counted from the block's supply pins, so the chip's own
drop to those pins adds to it. The IR analysis assumes the macro powers below at 1 GHz.

====================== ======= ============= =============
Macro                  Count   Each (mW)     Total (mW)
====================== ======= ============= =============
fakeram7_256x256       8       8             64
fakeram7_64x256        4       4             16
fakeregfile_128x64     4       2             8
====================== ======= ============= =============

The standard-cell power and the total power of the block are not measured yet. The bench's
workload run will give the activity, and the power analysis on the routed database will give
the figures.

9 Hand-off views
================

make builds the views below from a clean checkout, for the frozen database (sign-off
configuration ``ctb``, installed kit) and for the ECO database (configuration ``ctb_eco``,
updated kit). The ECO database is the one to integrate once it passes sign-off.

============== ============================================================================
View           Contents
============== ============================================================================
GDS            Layout of the block with its macros
LEF            Abstract with outline, pins and blockages
Liberty        Timing abstract of the block at its ports
Netlist        Gate-level Verilog, scan included
SPEF           Parasitics extracted from the routed database
SDC            Constraints of the ``func`` and ``shift`` modes
============== ============================================================================

The handover also carries a one-page summary of the ECO's changes. None of the views has been
built yet.
