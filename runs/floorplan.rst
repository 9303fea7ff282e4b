..
   ==========================================================================
   floorplan.rst  Outline and region table of the first floorplans
   ==========================================================================

=============================================
Run record: outline and region table
=============================================

1. Runs
=======

The floorplan stage (``make floorplan``) sizes the outline from the
synthesized netlist at ``PEERS`` = 2. Utilization is counted as the plan
states it: standard-cell area after the scan swap over the core area left
free by the 16 macros (29,692 um2). The swap is estimated from the netlist
(every DFFHQNx1 becomes an SDFHx1, 0.073 um2 more each). The stage then
writes a table of area per region and grows the outline until no region is
above 60%.

2. First attempt
================

With the planned shares of each unit (scheduler split west and east,
replay unit 40% in each channel), the table at 52% read::

   west     ... 3145.0   64.1%  u_tx_remap 100%, u_rx_restore 100%, u_scheduler 50%
   middle   ... 2159.9   75.3%  u_rx_unpacker 100%, u_tx_packer 100%, u_rx_writer 30% + 30%
   north    ...  615.5   36.4%  u_passthrough 50%, u_replay 10%
   south    ... 1170.4   33.7%  u_passthrough 50%, u_replay 10%, u_csr, u_ring_node, ...
   east     ... 1717.6   69.7%  u_tx_framer 100%, u_rx_writer 40%, u_scheduler 50%
   Does not fit: regions above 60%: west, middle, east

The outline grown to fit was at 44.8%. Two causes were found. The west,
middle and east widths were shared out by cells alone, but the middle
region loses most of its width to the frame buffer column, so it came out
fullest. The margins over and under the replay banks were a third full.

3. Fixes
========

The replay unit's page tables and per-peer state were moved from the
channels to the margins (30% in each channel, 15% north, 25% south), and
half the scheduler joined the register file in the south margin. The
widths of the west, middle and east regions are now set so that all three
reach one utilization, counting the free area that the tracker and frame
columns leave above and below them, less the keep-outs. The split of the
spare height between north and south takes the grid step that leaves the
fuller margin emptier. The outline grows one row (0.27 um) at a time, not
one macro grid step (2.16 um), which moved utilization by over a point per
step.

4. Result
=========

The table below is the region table of the floorplan in use (RTL snapshot
with 19,650 flops). The arrangement fits at 51.6%, with a die of 267.840 x
206.010 um (1.3001 to 1) and the frame buffer as one column of four.

==============  ==========  ==========  ======  ========================================
Region          Free um2    Cells um2   Util    Units
==============  ==========  ==========  ======  ========================================
west            5,281       3,150       59.6%   tx remap, rx restore, half the scheduler
middle          4,042       2,382       58.9%   rx unpacker, tx packer, 60% of rx writer
channel A       1,963       1,146       58.3%   30% of the replay unit
channel B       1,963       1,146       58.3%   30% of the replay unit
north           1,748       808         46.2%   pass-through stage 1, 15% of replay
south           3,320       1,940       58.4%   pass-through stage 2, 25% of replay, csr, ring
east            2,605       1,529       58.7%   tx framer, 40% of rx writer
==============  ==========  ==========  ======  ========================================

The first and last floorplans compare as follows.

=========================  ==================  ==================
Figure                     First               In use
=========================  ==================  ==================
Die (um)                   275.184 x 211.680   267.840 x 206.010
Utilization after swap     44.8%               51.6%
Fullest region             60% (channel)       59.6% (west)
=========================  ==================  ==================

5. Not checked
==============

The shares of each unit per region are a plan, not fences: the placer
spreads cells freely, and no check compares the placed cells of a unit
with its region. The outline follows the netlist and is not yet frozen.
