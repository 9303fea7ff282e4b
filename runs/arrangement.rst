..
   ==========================================================================
   arrangement.rst  Staggered and aligned macro rows at the 52% outline
   ==========================================================================

===================================================
Run record: macro arrangements of a new topology
===================================================

1. Runs
=======

Every arrangement of the column topology (four full-height replay columns,
cells in strips, pin channels and margins) ended global routing 97,729 to
345,686 tracks over capacity at 52% (``runs/floorplan.rst``). This record
places and globally routes arrangements of two other topologies on the same
netlist, the closure RTL at ``PEERS`` = 2 (94,678 cells, 12,846.4 um2 after
the scan swap), in the fixed outline (die 270.270 x 207.900 um).

* Staggered rows (A). The low halves of the four replay banks form a row of
  four macros along the north edge from the west, the high halves a row
  along the south edge from the east. Each row is two face-to-face pairs
  with a pin channel of 12.1 to 12.5 um. The rows overlap over 49.7 um, and
  a gap of 34.8 um lies between them. The frame buffer is a block of two
  columns facing a 16 um channel in the north-east corner, and the trackers
  stand in a row of two facing pairs along the south edge of the
  south-west corner.
* Aligned rows (B). Both rows span 43.2 to 200.9 um, with a corridor of
  34.8 um between them, the frame buffer as one column east of them and the
  trackers as two pairs west of them. The west band takes the CXL side, the
  east band the MAC side and the corridor the replay control.

Each run was built from the floorplan with ``make route-placed cut-budget``
on its own build, global placement at 4 threads and repair at 1, so the
runs compare directly. Setup is the placed slack at SS. Overflow is the
global router's overflowed tracks at the platform's 0.25 adjustment on
every layer, before any clock tree.

2. Results
==========

The table below gives each run's placed figures and its global route. Runs A3 to A5 were
stopped in the legalization after repair and have no placed figures.

=========================  =========  ========  ========  ===========  =======  =========
Run                        WNS ps     TNS ns    Cells     Area um2     GPL %    Overflow
=========================  =========  ========  ========  ===========  =======  =========
A1 staggered, free         -51.6      -0.22     109,002   16,292.9     2.61     25,063
B1 aligned, free           -138.9     -1.39     109,952   16,447.9     3.20     170,644
A2 as A1, split pins       -48.1      -0.66     109,276   16,348.5     2.07     35,629
A3 fences, A1 pins         stopped    n/a       n/a       n/a          9.93     n/a
A4 fences, split pins      stopped    n/a       n/a       n/a          9.41     n/a
A5 fences, pass-through    stopped    n/a       n/a       n/a          n/a      n/a
   south-west
A6 free, pass-through      -63.4      -0.70     107,978   15,872.6     1.68     18,541
   south-west, scan
   enable kept
A7 as A1, scan enable      -72.6      -1.23     107,894   15,821.6     2.63     21,409
   kept
=========================  =========  ========  ========  ===========  =======  =========

GPL % is the share of placement tiles that global placement's routing estimate found over
capacity at its end.

3. Choice of topology
=====================

The staggered rows left 25,063 tracks over against 170,644 for the aligned rows on the same
netlist and settings, and placed setup was 87 ps better. In the aligned rows the corridor
between the rows carried the replay control and the whole east-west flow, and the east band
beside the frame buffer column was 21 um wide. Its overflow lay in channel 4 (13,823 tracks,
vertical), in the east band (10,284, vertical) and over the high row (22,725, horizontal).
The staggered rows are the arrangement in use.

4. Causes in the staggered rows
===============================

In A1 the overflow was horizontal over the replay macros next to the overlap of the rows
(5,924 tracks over bank 0's high half, 3,195 over bank 2's low half, 2,230 over bank 3's low
half), 1,370 in the overlap and 1,676 vertical in channels 2 and 3. The cut budget put the
vertical cuts at 126.8 and 143.2 um (the overlap) at 84.1% and 77.0% of their open tracks.
Left free, the placer stretched the receive unpacker over 36 to 255 um in x (10th to 90th
percentile of its cells), the framer over 116 to 264 um, the pass-through over the full
height of the overlap and into channels 2 and 3, and the replay control into three places
(tables under the north row, descriptors and walker in the south-west corner, counters in the
north-east corner). About 1,000 replay nets, 560 unpacker nets and 700 pass-through nets
crossed the overlap.

* Split pass-through pins (A2). Keeping ``pt_in`` off channel 2 and ``pt_out`` off channel 3
  raised the overflow to 35,629, mostly vertical in channels 2 and 3 and horizontal over the
  rows next to the overlap, since the stages still spread through the overlap.
* Fences (A3 to A5). The first fenced run stopped at once with GPL-0301, since the regions
  tile the core and left no room for the six cells that no rule places. With the default
  region left unfenced, global placement ended with 9.9% of its tiles over capacity against
  2.6% free, with no routability inflation, because the corners are planned at 64% to 71% of
  their free area and the placement density is 0.62. Legalization after repair had not ended
  after 20 minutes, with cells allowed 2,000 sites of displacement, and the runs were stopped.
  Fences are off.
* Scan enable kept from repair (A7 against A1). Electrical repair had put a BUFx24 under each
  leaf of the flow's own scan enable tree. Kept from repair, the placed design had 1,108 fewer
  cells and 471 um2 less area, and the overflow fell from 25,063 to 21,409 tracks. Setup moved
  from -51.6 to -72.6 ps, within the spread of placements of one netlist.
* Pass-through in the south-west corner (A6 against A7). With ``pt_in`` over the north row's
  first pair, ``pt_out`` on the south edge under the south-west corner and the stages there,
  the bus runs north to south through the corner, across its east-west flow, and leaves the
  overlap to that flow. The overflow fell to 18,541 tracks, and the cuts at the overlap to
  77.8% and 57.3%. The overflow left is horizontal over bank 1's and bank 0's low halves
  (4,335 and 2,196), over bank 0's high half (4,136) and bank 2's low half (1,956), 1,671 in
  the overlap and 995 vertical in channel 1.

5. The RTL of the macro rows with the scaled estimate
=====================================================

Run M1 is the flow at commit ``954efe7``: the staggered rows of A6, the RTL with one write slot
and the issue entries per bank and half (96,126 cells, 13,120.4 um2 after the scan swap,
``runs/issue_stage.rst``), and the placement and global-route estimates' wire capacitance
scaled by 1.26 to what extraction showed (``runs/timer.rst``). It was built with ``make
route-placed cut-budget`` at 6 threads for global placement.

With the scaled estimate the placed design reads what the routed one will. Electrical repair
left -559.8 ps, and setup repair's first pass then aborted in odb's journal (``commitEco`` on
an empty journal stack) at every run at one thread. With buffer removal skipped the same repair
ended at -314.0 ps, and every setup repair of the flow now skips it. The placed figures read::

   Setup WNS (ps)          -318.3
   Setup TNS (ps)       -131354.8
   Cells                   111886
   Cell area (um2)        16807.6
    -318.3     31       156  u_replay.d_bank[0]_reg/QN -> u_tx_framer.o_data[258]_reg/D
    -143.9     30       183  u_replay.out_first_reg/QN -> u_tx_framer.o_data[60]_reg/D
    -136.4     24         3  u_tx_framer.read_hold_reg/QN -> u_replay.send_offset[3]_reg/D
    -121.8     29        11  u_scheduler.g_peer[0].recorded_session[7]_reg/QN -> ...session[5]_reg/D

The worst families run from the replay's bank select and beat kind through the read multiplexer
to the framer's output and skid registers, about 200 um from the north row's channels. Global
routing of the placed design left 57,800 tracks over (M6 25,767, M4 12,968, M5 7,113), against
18,541 for A6. The overflow moved to the north row's west pair: 10,771 horizontal and 1,810
vertical tracks over bank 1's low half, 6,768 vertical and 1,777 horizontal over bank 0's low
half, and 2,656 vertical in channel 1, where the ``pt_in`` bus descends beside a channel that
now takes 512 issue entry bits from the write slot and sends out 512 read data bits. The cut
at 97.4 um carries 72.3% of its tracks, 2,583 of its nets the replay unit's.

The floorplan check passes every item but utilization (53.7% against 52% +- 1%, from the RTL's
274 um2), and each region's synthesized cells as placed stay within 70% (55.6% to 63.4%).

======================  =========  ==========  ========  ===========  =========
Run                     WNS ps     TNS ns      Cells     Area um2     Overflow
======================  =========  ==========  ========  ===========  =========
A6, closure RTL         -63.4      -0.70       107,978   15,872.6     18,541
M1, RTL of the rows,    -318.3     -131.35     111,886   16,807.6     57,800
scaled estimate
======================  =========  ==========  ========  ===========  =========

The two changes were not separated, so the record does not say how much of the rise in overflow
comes from the 3,908 cells that repair adds against the scaled estimate and how much from the
issue entries' buses at the channels.

6. Pass-through over the north-east corner
==========================================

Run M2 took the ``pt_in`` bus off the north row's west pair, where M1 left its worst vertical
overflow, and over the frame buffer's two columns (``pt_in[287:0]`` at 160.5 to 192.5 um and
``pt_in[575:288]`` at 209.5 to 241.5 um on the north edge), with ``pt_out`` on the south edge
over the high halves of banks 2 and 3 and both stages planned in the north-east corner. Placed
setup fell to -1,345.3 ps on the scheduler's credit counters, which the stages pushed apart,
and the placed global route left 93,758 tracks over, 16,554 horizontal and 3,823 vertical over
the frame buffer, 7,373 vertical in the north-east corner and 5,355 vertical in channel 4. The
corner cannot take the pass-through beside the frame buffer, the framer and the MAC pins, and
the bus stays in the south-west corner.

7. Read stage
=============

Run M3 adds the read stage between the replay read and the framer, with a word per bank pair
(``runs/issue_stage.rst``, section 5), on M1's settings. The netlist grew to 13,852.6 um2
after the scan swap (56.7% of the free area). Placed setup improved from -318.3 to -145.0 ps,
and the worst families now run from the stage's beat kind (``read_stage_fields[41]``) to the
framer's output and skid registers, the header select fanning out to 512 bits::

    -145.0     30       247  u_replay.read_stage_fields[41]_reg/QN -> u_tx_framer.o_data[257]_reg/D
    -111.6     32       121  u_replay.read_stage_fields[41]_reg/QN -> u_tx_framer.s2_entry[93]_reg/D
     -76.5     24         2  u_tx_framer.read_hold_reg/QN -> u_replay.frame_waiting[1]_reg/D

The placed global route got worse, 109,845 tracks over against 57,800 (M6 46,776, M4 23,910),
with 117,406 cells and 17,630.4 um2 placed (5,520 cells and 823 um2 more than M1). The cut
at 172.2 um carries 99.1% of its tracks, 1,875 of its nets the replay unit's: without a fence
the placer put the pair registers beside the framer, not at the channels, so the macro outputs
cross the south row's east part. The overflow is 8,539 vertical over bank 0's low half, 3,931
vertical in channel 1, 6,641 horizontal over the frame buffer and 5,154 over bank 1's high
half.

8. Fences on the pin channels
=============================

Run M4 fenced only the four pin channels, on M3's netlist, so that the issue entries, the read
stage's pair words and the logic at the macro pins stay at their channels (4,872 cells), with
every other cell kept out of the channels. Global placement ended with 4.72% of its tiles over
capacity against 2.22% in M3. Legalization after electrical repair started at 07:52 and had not
ended at 08:18, with cells allowed 2,000 sites of displacement, and the run was stopped.

9. The committed flow
=====================

Run M5 is the flow at commit ``3e52eb5``, rebuilt from synthesis with ``make
route-placed cut-budget`` at 4 threads: the read stage's netlist of M3 (13,852.6 um2 after the
scan swap), channel 1 at 16.43 um with the north row's banks 1 to 3 and the frame buffer 4.32
um further east (``runs/route_zero.rst``, trial F), no fences, the scaled estimate and the
clock stage of ``runs/cts_rows.rst``, which this run does not reach. Its placed figures read::

   Setup WNS (ps)           -263.2
   Setup TNS (ps)         -89410.4
   Cells                   116499
   Cell area (um2)        17489.2
    -263.2     22         4  u_scheduler.g_peer[1].withheld[0]_reg/QN -> u_scheduler.s2m_credit_count[30]_reg/D
    -163.2     29       166  u_replay.read_stage_fields[41]_reg/QN -> u_tx_framer.s1_entry[99]_reg/D
    -157.1     24       296  u_replay.read_stage_fields[41]_reg/QN -> u_tx_framer.o_data[256]_reg/D

Global routing of the placed design left 62,221 tracks over (M6 20,755, M4 13,398, M2 9,136,
M5 8,310). The north row's west pair and channel 1 still hold the most: 7,022 vertical and
2,817 horizontal tracks over bank 0's low half, 6,528 horizontal and 2,065 vertical over bank
1's low half, and 4,103 vertical in channel 1, where the ``pt_in`` bus comes down beside the
channel's issue entries and read words. The south-west corner holds 2,722 horizontal and 3,248
vertical tracks. The scheduler's credit path, -263.2 ps here against -121.8 ps in M1, is
placement spread of one unit between runs, not a change of logic.

.. image:: arrangement_place_m5.png
   :width: 400
   :alt: Placed cells of run M5 by unit, staggered macro rows

.. image:: arrangement_route_m5.png
   :width: 270
   :alt: Overflow of run M5's placed global route by 3 um bin, macros in tan

10. Not checked
===============

No run was globally routed after a clock tree or detailed-routed. The aligned rows were tried
only without fences. Runs A1 to A7 and B1 use the closure netlist and the unscaled estimate.
