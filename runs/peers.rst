..
   ==========================================================================
   peers.rst  Cell count of the first synthesis against PEERS
   ==========================================================================

=======================================
Run record: cell count against PEERS
=======================================

1. Purpose
==========

The plan sets ``PEERS`` to the value whose standard-cell count comes nearest
50,000. The flow's synthesis was run once for each of 2, 4, 6 and 8 peers to
find it.

2. Runs
=======

Each run is ``flow/1_synth.tcl`` (Yosys with ``read_slang``, flat, LVT
cells, the ABC delay script at 1,000 ps) on the integrated RTL, with the
top parameter overridden. ``read_slang`` elaborates while it reads, so
``chparam`` can no longer reach the top afterwards (Yosys stops with "Module
ctb is used with parameters but is not parametric"). The override is
therefore passed as ``read_slang -G PEERS=N``, which the Makefile sets from
its ``PEERS`` variable. The four runs ran side by side, each in one
thread, and took about 90 s each::

   CTB_BUILD=build/peers/pN CTB_PEERS=N yosys -c flow/1_synth.tcl -q

3. Results
==========

The table below counts standard cells without the 16 macros, from each
run's ``reports/1_synth_stat.txt``. Flops are DFFHQNx1 before the scan
swap, and the area is the standard-cell area before the swap.

======  ===============  ========  ============  ===============  ==============
PEERS   Run              Cells     Flops         Clock gates      Cell area um2
======  ===============  ========  ============  ===============  ==============
2       build/peers/p2   89,399    19,166        403              10,419
4       build/peers/p4   102,184   20,916        531              11,723
6       build/peers/p6   113,760   22,666        659              12,979
8       build/peers/p8   83,789    18,592        785              10,008
======  ===============  ========  ============  ===============  ==============

The count grows by about 6,000 cells for every two peers. No value comes
near 50,000, and the nearest is ``PEERS`` = 2. At 4 peers the count is
above the 100,000-cell ceiling of the limits. ``PEERS`` = 2 was taken as
the RTL default, and the flow's override was then dropped.

The flops are concentrated in the replay unit, as the next table shows for
``PEERS`` = 4.

=================  ======
Unit               Flops
=================  ======
u_replay           7,401
u_tx_remap         2,934
u_rx_unpacker      2,153
u_tx_framer        1,849
u_rx_restore       1,730
u_rx_writer        1,561
u_passthrough      1,152
u_csr              918
u_scheduler        842
u_tx_packer        261
u_ring_node        107
=================  ======

4. Failed run
=============

The run at 8 peers is not valid. ``rtl/ctb_rx_writer.sv`` decides whether
a received header names a known peer with ``check.peer < 3'(PEERS)``. At
8 peers the cast gives 0, so no peer is known, every received frame is
dropped, and synthesis removes the receive path behind it (u_rx_unpacker
keeps 79 of about 2,200 flops and u_rx_restore 241 of about 1,730). With
the receive path kept, 8 peers would come to about 125,000 cells. The
fault is left to the RTL, and the count at 8 peers was not repeated.

5. Not checked
==============

The counts are taken before the scan swap, port buffers, repair and the
clock tree, which add cells. No run was made with an area-oriented ABC
script.
