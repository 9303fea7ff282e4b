..
   ==========================================================================
   route_rows.rst  Growth and the pass-through on the staggered rows
   ==========================================================================

=============================================================
Run record: growth and the pass-through on the staggered rows
=============================================================

1. Cause
========

Run M5 (``runs/arrangement.rst``) ended the placed global route 62,221 tracks over capacity,
most of it over the north row's west pair and in pin channel 1. Two causes were read from its
databases before any new run.

* The cells fill the free area. Global placement reported a minimum feasible density of 0.67
  against the flow's target of 0.62, and its routability mode added no inflation::

     [INFO GPL-1004] Minimum Feasible Density        0.6700 (cell_area / free_area)
     [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

  Electrical repair then took the cell area from 13,852.6 to 17,464.1 um2 (26.1%), so the
  placer had no room left to spread the congested areas.
* The pass-through input buffers sit in channel 1. The 576 ``pt_in`` pins stand over
  replay0 and replay1 (low halves), where no row exists, so ``buffer_ports`` legalized every
  input buffer to the top of channel 1 (x 38 to 50 um, y 186 to 204 um, core). Each bit of the
  upper half therefore runs west on M6 over replay1, and the first stage sits in the channel
  with them. Grouped by driver, the nets across the north row's west pair were led by the
  first stage (1,140 nets), the read stage words (1,086), the issue entries (778) and the
  ``pt_in`` ports (576).

2. Runs
=======

Runs C5 to R2b are the flow of commit ``5a28a9f`` with one change, on that commit's synthesized
netlist (100,555 cells, 13,852.6 um2 after the scan swap), built to placement and routed with
the floorplan's scripts::

   make route-placed cut-budget build/ctb/7_place.png THREADS=4

Global placement ran at four threads and the repair stages at one. Run F2 is the full run of
commit ``4ac66f9`` at eight threads (section 5), whose placed database was routed the same way,
and S1 is F2 with one change. Run C5 is commit ``5a28a9f`` itself. It repeated run M5 exactly (the same slack, cells and area), which shows that the
flow repeats at a fixed thread count. The table gives the placed figures and the global
route. GPL % is global placement's share of tiles over capacity.

====  ==========================================  ========  ========  =======  ========  =====  ========
Run   Change                                      WNS ps    TNS ns    Cells    Area um2  GPL %  Overflow
====  ==========================================  ========  ========  =======  ========  =====  ========
C5    none (run M5 repeated)                      -263.2    -89.41    116,499  17,489.2  1.83   62,221
Q1    early sizing at a load ratio of 8           -172.0    -122.65   115,332  16,538.5  1.83   28,592
Q2    ``pt_in`` and ``pt_out`` over the overlap,  -797.4    -121.25   119,136  17,709.9  6.96   353,502
      both stages fenced in a band of it
Q3    Q1 and Q2                                   -395.6    -128.48   117,875  16,751.3  6.96   259,769
R2a   Q1, no ``pt_in`` buffers, first stage       -379.6    -155.42   117,546  16,657.7  4.34   139,235
      fenced under the pins
R2b   R2a, second stage fenced over the trackers  -827.2    -388.46   117,318  16,674.9  6.69   546,812
F2    commit ``4ac66f9`` (section 5)              -73.2     -0.41     113,880  16,383.7  1.55   15,241
S1    F2, read stage words fenced in channels     -1416.8   -212.15   113,538  16,271.8  4.50   596,183
====  ==========================================  ========  ========  =======  ========  =====  ========

The table below gives the overflow by layer.

====  ========  ========  ========  ========  ========  ========
Run   M2        M3        M4        M5        M6        M7
====  ========  ========  ========  ========  ========  ========
C5    9,136     4,933     13,398    8,310     20,755    5,689
Q1    4,509     841       8,626     798       13,423    395
Q2    90,092    35,938    82,194    36,405    90,214    18,659
Q3    62,184    23,296    62,738    22,036    76,653    12,862
R2a   34,331    19,557    31,394    11,944    36,014    5,995
R2b   120,155   81,494    117,967   76,769    110,158   40,269
F2    2,232     627       3,985     511       7,546     340
S1    170,051   158,462   104,078   64,693    68,814    30,085
====  ========  ========  ========  ========  ========  ========

3. Trials
=========

Q1. ``repair_design`` sizes each driver up before it buffers, until the driver's load is
within a ratio of its input capacitance (``set_opt_config -set_early_sizing_cap_ratio``). At a
ratio of 8 the repair took 3,107 scan flops from x1 to x4, against 8,743 at the tool's default
in the closure run, and the placed area grew by 19.4% instead of 26.1%. The route's total
wirelength fell from 2,209,382 to 2,081,966 um and the overflow from 62,221 to 28,592 tracks.
Vertical overflow all but cleared (M3 841, M5 798, M7 395). Placed setup improved to -172.0 ps
on the read stage to framer family, and the scheduler's credit count family, the worst in
C5, fell to -127.3 ps. The violating sum grew from 89.4 to 122.6 ns, since setup repair now
does the sizing that early sizing did everywhere. The flow takes this change (commit
``4ac66f9``). Of the 28,592 tracks, 4,456 lie over replay1 (low half), 3,583 over the frame
buffer and 2,028 in the south-west corner, nearly all horizontal.

Q2. The pass-through crosses both rows where they overlap. The pins stand at x 107 to 163 um
on both edges, and both stages are fenced in a band of the overlap (x 108 to 162 um, y 95.04
to 109.08 um, 55% full), so that each row is crossed straight on M5 and M7 and the gap only
34.8 um. The band took the overlap's area from the replay read groups, whose paths to the
read stage reached -797.4 ps, and the route overflowed over the frame buffer (15,355
horizontal) and in the north-east corner (12,481 vertical). Trial H of
``runs/route_zero.rst`` saw the same with a wider band.

Q3. Q1 and Q2 together. Early sizing lowered Q2's overflow by a quarter, but the pins over the
overlap stay far worse than Q1 alone.

R2a. The input buffers of ``pt_in`` are left out (the nets are kept from ``buffer_ports``),
so each pin drives its first-stage register directly, and the first stage is fenced in a
band under the pins (x 2.16 to 84 um, y 110.70 to 117.72 um). ``buffer_ports`` then inserted
1,109 input buffers instead of 1,685. The stage-to-stage nets now cross the whole south-west
corner, and the band took the top of the corner from the replay read groups, whose paths
reached -379.6 ps with 40 levels. The overflow rose to 139,235 tracks. Trial B of
``runs/route_zero.rst`` fenced the same stage without the buffer change and rose as well.
R2b also fenced the second stage in a band over the trackers (x 2.16 to 92 um, y 34.83 to
40.23 um), so that each stage sat at its own pins. The second band cut the corner's lower half
as the first cut its top, the read group paths reached -827.2 ps, and the overflow rose to
546,812 tracks.

S1. On the netlist of commit ``4ac66f9`` (the RTL of DR-31 to DR-35), the placement of run
F2 (section 5) left 15,241 tracks over capacity, 7,461 of them horizontal over replay0 and replay1
(low halves), since the placer put the read stage words of banks 0 and 1 (low halves) in channel 2,
70 um from their macros' pins in channel 1. S1 fenced each quarter of the 1,024 read stage
words and its 4 pair-select copies in its own channel for global placement. The north row's
west pair then held 772 horizontal tracks, but the south-west corner rose to 91,023 and the frame buffer
to 23,933, placed setup fell to -1,416.8 ps on remap paths that the fence does not touch, and
the total rose to 596,183 tracks.

Every fence tried on the rows so far (A, B, D, H and I of ``runs/route_zero.rst``, Q2, R2a,
R2b and S1 here) takes area from a corner that is already at the minimum feasible density, and the
overflow moves to where the displaced cells go. Lower growth (Q1) and the RTL's lane copies
(F2) are the only changes that lowered it.

4. The clock stage on run C5
============================

Run C5 went on through the clock stage and global route with the committed scripts::

   make cts global_route THREADS=4 ROUTE_GATE=0

Setup repair after the tree started at -3,169.2 ps on ``u_scheduler.s2m_credit_balance``
and ended at -566.8 ps. Hold repair inserted 1,187 buffers, which could not be legalized
within 10, 20 or 30 um (466 cells left), so the stage legalized without a bound. That took 23
minutes and moved the cells by 173,851 um in total (101 um at most), and the wirelength rose
by 11%::

   hold legalization within 30 6 um failed (DPL-0036)
   hold legalization without a bound
   legalized HPWL        2077453.3 u
   delta HPWL                   11 %

After the stage the design held 127,420 cells of 19,131.0 um2, 86% of the 22,162 um2 that
global placement counts as free, and setup at SS was -1,094.3 ps. Global routing after the
tree ended 618,947 tracks over capacity, with every layer from M2 to M6 over 89% used::

   M3              863613        825658           95.61%             1 / 16 / 96667
   M4              710485        686215           96.58%            16 /  1 / 96263
   Total          5059079       4481432           88.58%            50 / 43 / 618947

The tree, its repairs and the hold buffers added 5,921 cells and 1,641.8 um2 to the placed
design, so the route after the tree is ten times the placed route. The scheduler's path that
read -263.2 ps placed read -3,169.2 ps before the stage's setup repair, through 20 cells,
most of them of the smallest drive and loaded with 11 to 14 fF. Its cells lay within x 199 to
206 um and y 197 to 205 um as placed. The legalizations of the stage, in a corner with no free
sites, moved nine of them by 45 to 64 um (to x 249 to 264 um, or to y 153 um).

5. Full run F2
==============

Run F2 built commit ``4ac66f9`` on a clean clone with an empty build and an empty HOME, at
eight threads (the repair and clock stages at one)::

   make gds ROUTE_GATE=0 ROUTE_END_ITERATION=0 THREADS=8
   make signoff-run SIGNOFF_JOBS=6

It was started with ``ROUTE_END_ITERATION=1`` and restarted with 0 once global routing had
ended, to fit the session, so the detailed route made one pass. The project's checks of the
final layout ran by their make targets beside the sign-off. ``make signoff`` as one command,
the ECO, its sign-off and the hand-off views were not run.

The RTL of DR-31 to DR-35 took the netlist to 101,134 cells and 13,889.5 um2 after the scan
swap (56.8%). The table below follows the design through the stages, at SS, with placement
parasitics up to the clock stage, global-route parasitics after global routing and extracted
ones at the end.

===================  ========  ========  ========  ========  ========  ===========
Stage                WNS ps    TNS ns    Hold ps   Cells     Area um2  Overflow
===================  ========  ========  ========  ========  ========  ===========
Placed               -73.2     -0.41     +10.2     113,880   16,383.7  15,241 (a)
Clock stage, start   -666.8    -51.39    -93.0     118,991   17,370.1
Clock stage, end     -207.0    -13.18    -6.4      123,922   17,892.5
Global route         -837.7    -117.68   -180.8    123,922   17,892.5  267,807
Final, extracted     -854.0    -108.41   -175.2    n/a       n/a       601,707 (b)
===================  ========  ========  ========  ========  ========  ===========

(a) The global route of the placed database, taken in a separate run with ``make
route-placed``. (b) Router violations after one pass. The final stage counts fillers and
decaps among its cells, so its cell and area figures are not comparable and are left out.

The RTL changes gave the placed design its best figures so far. The worst placed path is the
peer's flit mode from the register block to the framer's sideband (-73.2 ps, 11 endpoints).
No RTL change has been made there, since each one found changes what the port shows in a
corner case and needs the specification changed first. The clock stage again could not legalize its hold buffers within 30
um (365 cells left) and legalized without a bound, which moved cells by 127,787 um in total
and lengthened the wiring by 10%. The route after the tree is 17 times the placed route, most
of it over the north row's west pair and in channel 1 (over replay0's low half 16,797
vertical, channel 1 10,520 vertical, over replay1's low half 13,141 horizontal in the report's
tiles), where the macros' read data, the ``pt_in`` bus and the issue entries meet.

The detailed route made one pass in 54 minutes at eight threads (24.5 GB at most) and left
601,707 violations, against 718,412 after the one pass of the closure run. Shorts are 200,816
of them and end-of-line keep-outs 247,561, spread over M2 to M6::

   Short                0  41913   4306  53872   1485  35645   2233  27880   3404  26582    666   2830
   eolKeepOut           0  54376      0  41679      0  64088      0  58642      0  25563      0   3213

On the extracted wiring the worst setup path, from the write register to the slot register
(-854.0 ps over 4 cells), is wire delay around the overflowed north-west pair. The post-route
stage passed the layout on unrepaired, as the route gate was off.

``make signoff-run`` took 76 minutes at six jobs and ended::

   SIGNOFF FAIL ctb (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical

The passing groups include bench, coverage, mutants (30 of 30 and 19 of 20), equivalence,
crossings, power (226.8 mW at TT), IR drop (2.48% on VDD and 2.10% on VSS) and gate-level
simulation. Slack, electrical, LVS (4,083 shorts traced), DRC (21 of 24 deck items on 118 of
588 windows), routing (46 of 50 checker items, 145,905 shorts) and clocks (port registers up to
291.8 ps from the mean at SS) are open. The record group failed because ``runs/signoff.csv``
holds the closure run's figures, and 18 of F2's moved beyond 2% with the RTL and the layout.
The record was not renewed, since ``signoff run --record`` would take another run of the same
length. The
project's checks of the final layout gave the following: the floorplan check fails only on
utilization (56.8% after the scan swap), the scan shift through all 16 chains, the four-state
reset simulation, the SLVT share (2.07%) and the receive latency probe (6 cycles) pass, and
the clock slew check fails with 1,037 clock-tree pins over 60 ps at SS (515.0 ps at worst, at
clones of the replay issue gates in channel 1).

``runs/route_rows_final.png`` is run F2's final layout, and ``runs/route_rows_placed.png`` and
``runs/route_rows_route.png`` are the congestion pictures of its placed global route and of its
global route after the tree, drawn by ``scripts/congestion_image.py`` from each route's
congestion report.

6. Failed or not checked
========================

No run reached zero overflow or placed setup within 50 ps at SS. Q1 gives -172.0 ps and
28,592 tracks. The early sizing trial was run once, on the netlist before the RTL changes of
DR-31 to DR-35, and the full run of section 5 is its first run with those changes.
The static drop, the floorplan check and the scan checks were not run on these trials.
