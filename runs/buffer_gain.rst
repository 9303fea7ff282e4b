..
   ==========================================================================
   buffer_gain.rst  Gain-based buffering in the electrical repair
   ==========================================================================

==================================================
Run record: gain-based buffering
==================================================

1. Cause
========

After the first electrical repair (``repair_design`` with slew and
capacitance margins of 20%), the worst paths held more buffer delay than
logic. The wide selects and broadcasts (a bank select to 512 capture
registers, the replay next-page table's write data to 256 entries) were
buffered as long strings of BUFx2 along their Steiner trees. Two paths of
that repair read::

   u_replay.wreg_peer[0] -> u_replay.g_next[113].entry[4]   logic 13, buffers 43 (1383 ps)  -1250.4 ps
   u_rx_unpacker.r1_bank -> u_rx_unpacker.c_data[166]        logic  5, buffers 31 (1009 ps)   -493.9 ps

2. Fix
======

``repair_design -buffer_gain 4.0`` buffers each wide fanout as a tree sized
by gain before it repairs slew and capacitance. It was tried on the same
stitched database in a side session and then taken into
``flow/7_repair.tcl``. The table below compares the two repairs, both
measured after detailed placement at SS with estimated parasitics.

==========================  ====================  ====================
Figure                      Slew and cap only     With buffer_gain 4
==========================  ====================  ====================
Setup WNS                   -1388.3 ps            -1128.9 ps
Setup TNS                   -2,138.8 ns           -1,124.4 ns
Hold WNS (ideal clocks)     11.1 ps               1.6 ps
Buffers inserted            13,446                10,142
Cells                       110,093               106,809
Cell area                   14,256 um2            15,656 um2
SLVT share                  4.42%                 1.56%
repair_design time          about 9 min           88 s
==========================  ====================  ====================

The bank select path above fell from -493.9 ps to -209.2 ps, and the
next-page table broadcast left the list of failing families. The cost is
1,400 um2 of larger buffers, which takes the placed utilization from 61%
to 67% of the free core area.

The setup repair that followed on the same database (20% of the violating
endpoints, at most 3,000 iterations) ended at a WNS of -388.8 ps and a TNS
of -147.0 ns with 2,530 violating endpoints, by the tool's last line. That
stage then stopped on a script that had been edited while it ran, and its
database was not kept.

3. Not checked
==============

Other gains were not tried. A run with ``set_max_fanout 16`` in place of
the gain was stopped before its repair ended and gave no figure.
