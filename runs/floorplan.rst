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

=====================================================
Run record: closure floorplan at 52% on ``1a8f19e``
=====================================================

5. Runs
=======

The frozen netlist (93,427 cells, 12,743 um2 after the scan swap) was
floorplanned again at 52%. Each candidate was built with ``make place``
(global placement at 3 or 4 threads, repair and setup repair at 1) and then
globally routed before any clock tree by ``scripts/route_placed.tcl``
(``make route-placed``, one thread, five overflow iterations, congestion
allowed). Every layer keeps back the platform's 0.25 of its tracks. The
cut budget comes from ``scripts/cut_budget.tcl`` (``make cut-budget``) on
the placed database, and the congestion pictures from
``scripts/congestion_image.py``, which draws the overflow of the router's
congestion report in 3 um bins over the macros.

The outline at 52% is 270.270 x 207.900 um (56,189 um2, 1.300 to 1) with
the core 265.950 x 203.580 um. The first run (free) kept the region shares
of the second pass. The others plan every cell by the register or macro
that it feeds (the region rules of the specification's Regions section), and
differ only in which regions global placement fences.

6. Cause
========

The cut budget of the free run shows where the demand is::

   Cut  Kind   At (um)  Nets  Tracks   Use  Block Tracks   Use
   v3   macro   156.16  3464    3701 93.6%   2081   2454 84.8%
   v4   macro   189.43  3583    3701 96.8%   2081   2454 84.8%

Over the double column of banks 1 and 2, 2,081 nets have every pin within
the macro rows' height, against the 2,454 M6 tracks left there after the
straps. A listing of those nets by owner gave 535 read nets into the
framer's capture register, 519 write nets into the slots of channel B,
about 500 receive nets of the frame writer, 131 from the page table's read
groups and 56 from the next-page table, and the rest walker, list and bank
control. The three 512-bit buses cross there in any order of the banks,
since channel A's banks are read east of it and channel B's written west of
it, and they alone take 63% of the tracks. The global route agrees: 11,537
of the 27,787 overflowed tracks of the congestion report lie over the
double column, and 5,245 more in the middle strip.

7. Candidates
=============

Fences on every region (all) kept each unit in its strip, but the replay
read multiplexer belongs to the framer's capture register and was fenced in
the east strip, so all 2,048 read nets crossed the bank 3 column. Global
placement ended with a weighted congestion of 1.59 and repair inserted
10,480 buffers; the run was stopped in detailed placement.

Fences on the channels and the north margin (channels) spread the replay
control (issue, walker, timers) along channel B, which is 17.7 um wide and
168 um tall. Placed setup came to -319.9 ps (``retry_timer``,
``send_sequence``), and global routing left 288,715 tracks over capacity.

A fence on the north margin alone (tables) holds the page tables and the
first pass-through stage there and leaves the rest free. The page tables
now fill the margin (97% of their area inside it) instead of crowding the
mouth of channel B. The walker reads the 256-entry next-page table in one
cycle (``walk_page`` to ``frame_replay``, 25 levels), and with the table
spread over 143 um of margin that path is -263.3 ps. Global routing left
97,729 tracks over capacity::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        637340   381757      59.90%      8 /  1 / 14263
   M3        909461   625732      68.80%      1 /  7 /  3560
   M4        718068   474781      66.12%      7 /  1 / 49595
   M5        976418   539537      55.26%      1 /  6 /  2201
   M6        974720   699754      71.79%      8 /  1 / 26847
   M7        974583   270411      27.75%      1 /  8 /  1263
   Total    5190590  2991972      57.64%     26 / 24 / 97729

Of the 26,781 tracks of its congestion report, 16,106 are horizontal over
the double column, where the budget still reads 79.8%.

Four more runs were placed on the tables arrangement. A global placement
density of 0.60 in place of 0.62 (density) left every region as full as
before and cost setup (-340.5 ps); its route was stopped. Planning the
first read multiplexer level at its macro and fencing only the cells that
a rule places, in the channels and the north margin (rule fences), brought
the double column to 70.7% over the block, but global placement keeps
every other cell out of a fenced rectangle, so the replay control and the
scheduler left the channels: placed setup -360.7 ps, whole cut 108.5%.
Fencing the south margin and the east strip as well stopped at once, since
the cells left outside the fences no longer fitted the area outside them
(101.9%). The first read multiplexer level planned at its macro, with only
the north margin fenced (read level), widened the channels by 0.4 and 0.9
um and narrowed the east strip by 1.3 um. It came to -333.6 ps placed,
79.9% on the double column and 114,027 tracks over capacity (M2 37,404,
M4 36,986, M6 29,219), worse than the tables run on every figure, so the
read level is planned by its register again.

The table below compares the runs. Overflow is the placed global route's
total in tracks, and the double column figures are the cut budget on cut v4.

==================  ==========  =========  =========  ===========  ===========  ===========
Run                 WNS ps      TNS ns     gpl cong.  Overflow     Over block   Whole cut
==================  ==========  =========  =========  ===========  ===========  ===========
Free                -44.1       -0.28      1.17       106,926      84.8%        96.8%
All fenced          stopped     stopped    1.59       not routed   not counted  not counted
Channels            -319.9      -45.70     1.34       288,715      66.5%        112.2%
Tables (in use)     -263.3      -1.72      1.25       97,729       79.8%        101.4%
Density 0.60        -340.5      -1.88      1.22       stopped      80.0%        102.0%
Rule fences         -360.7      -62.66     1.41       not routed   70.7%        104.9%
Read level          -333.6      -1.10      1.24       114,027      79.9%        103.0%
==================  ==========  =========  =========  ===========  ===========  ===========

The free run used the second pass's margin split (north 11.3 um, south
23.8 um), the others the split of the new region table (north 22.1 um,
south 13.0 um), so the free and tables columns differ in both.

``runs/floorplan_route_free.png``, ``runs/floorplan_route_tables.png`` and
``runs/floorplan_route_read_level.png`` are the congestion pictures of the
free, tables and read level runs.

8. Result and what is open
==========================

The flow now plans every cell by region rule, fences the cells that a rule
places in the north margin only, and keeps back 0.25 of every routing
layer. These are the tables run's settings. The fixed outline meets 52% at
1.3 to 1 within 56,300 um2, and every region is planned at 60% or less (the
region table of the specification). The following targets are missed and
stay open.

* No arrangement tried brings the double column under 70%, and no placed
  global route came near zero overflow.
* Placed setup with the tables fenced is -263.3 ps against -50 ps.
* The floorplan check's region item fails on the tables run: channel B at
  60.3%, the east strip at 61.6%, the south margin at 61.3% and the west
  strip at 62.4%, counted at the cells' size before repair. Global
  placement's target density is 0.62, above the region limit.
* No clock tree, detailed route or IR analysis was run on the new outline.

9. Bank halves
==============

The three buses over the double column come from placing one bank in each
column. A bit of the low half of a beat meets only the low halves of the
other banks, in the slot registers, the macros and the read multiplexer, so
the columns can hold halves instead. Channel A then holds the low halves of
all four banks and channel B the high halves, and only 256 bits of write
data and 256 bits of read data cross between the channels. The macro site of
each instance is chosen by half and bank in ``flow/2_floorplan.tcl``, and
the region rules and the macro clock groups follow (``flow/config.tcl``).
No RTL changes.

The halves run is the tables run with this one change, on the frozen RTL
``1a8f19e`` at 4 placement threads. Its cut budget is below.

::

   Cut        Kind     At (um)    Nets  Tracks     Use   Block  Tracks     Use
   v1         macro     105.19    3014    3701   81.4%    1474    2454   60.1%
   v3         macro     154.87    3590    3701   97.0%    1313    2454   53.5%
   v4         macro     188.13    3106    3701   83.9%    1313    2454   53.5%
   v6         macro     239.10    1985    3701   53.6%    1535    2454   62.6%

The nets over the block at the double column fell from 1,958 to 1,313 and
are within 70%, but the whole cut stays over, because about 1,900 replay
nets cross it outside the block's span, most of them from the page tables
in the north margin. The placed global route got worse, not better.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        637870   394561      61.86%     10 /  1 / 26341
   M4        718068   475648      66.24%      9 /  1 / 45151
   M6        974720   711632      73.01%      9 /  1 / 39131
   Total    5191120  3210773      61.85%     33 / 18 / 121442

The horizontal overflow moved from the middle of the double column to the
top macro rows and the north margin (x 100 to 200 um, y 160 to 200 um),
and channel A overflows vertically (1,757 tracks in its 20 um bins), where
the low halves of four slots and the low read multiplexer now meet. The
picture is ``runs/floorplan_route_halves.png``.

10. Closure RTL and the sized grid
==================================

The closure RTL (``0fa1591``) and the power grid sized against drop
(``runs/power_grid.rst``) were placed on the halves floorplan at 8 threads.
The flow's own run of ``make signoff`` on a clean clone gave the same
placement to the last figure, so placement repeats at a fixed thread count.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        633475   405398      64.00%     17 /  1 / 37957
   M3        864968   668176      77.25%      2 / 68 / 25828
   M4        711235   515070      72.42%     11 /  1 / 60943
   M5        970336   611856      63.06%      2 / 26 / 16241
   M6        971117   734597      75.64%     13 /  2 / 38439
   M7        921856   384074      41.66%      2 / 14 /  6888
   Total    5072987  3319171      65.43%     47 / 112 / 186296

The grid's M3 straps at 2.7 um take 10.7% of M3 over the cell rows and its
via stacks twice the M4 and M5 pads, and M3, M4, M5 and M7 overflow
several times more than on the halves run. The drop and the routing
capacity now pull against each other, and no grid between the two was
tried. Placed setup is -173.3 ps (TNS -1.11 ns), worst on the replay unit's
retry timer (``oldest`` to ``retry_timer_zero``, 38 levels) and on the
synchronized reset's fanout (-109.4 ps). The cut table keeps v1, v3 and v4
over 70% on the whole cut (71.0%, 97.8%, 88.1%) and every cut within 70%
over the block (52.7% at the double column). The picture is
``runs/floorplan_route_closure.png``.

=================  ==========  =========  ===========  ===========  ===========
Run                WNS ps      TNS ns     Overflow     Over block   Whole cut
=================  ==========  =========  ===========  ===========  ===========
Tables             -263.3      -1.72      97,729       79.8%        101.4%
Halves             -87.5       -0.50      121,442      53.5%        97.0%
Closure RTL, grid  -173.3      -1.11      186,296      52.7%        97.8%
=================  ==========  =========  ===========  ===========  ===========

=====================================================
Run record: routing channel through the replay block
=====================================================

11. Runs
========

The committed floorplan (outline at 52%, bank halves by channel, north
margin fenced) leaves three 512-bit buses and the replay control to cross
the two inner replay columns, which stand flush. This record tries an
east-west routing channel through both inner stacks near mid-height, set
by ``replay_split`` in the floorplan settings. The two inner columns' lower
macros move down and their upper macros up, into the margins, and the rows
inside the channel are removed so that it holds wires only. The outer
columns, the channels A and B and the outline stay as committed. At 10.8 um
the gap between the inner macros is 11.04 um, the least step of the 2.16 um
macro grid at or over the specification's 10 um channel, and 8.64 um would
leave an 8.88 um gap, which is illegal.

Each arrangement was built on the final RTL with ``make place``, then
``make route-placed`` and ``make cut-budget`` on the same build. The runs
differ in the share of the 10.8 um taken from the north margin
(``replay_split_north``) and in whether the channel keeps its rows
(``replay_split_rows``). In run A the share was left empty, so the planner
took the arrangement with the lowest fuller margin. That moved the replay
rows 2.16 um down and took all 10.8 um from the north margin. Runs B, C and
D set the share to 0, 4.32 and 4.32 um, and run D sets the rows flag. Global
placement ran at 2 threads for all runs but A (4 threads). The committed
floorplan rebuilt at 2 threads gave the same placed timing, placement
congestion and global route totals as the run at 8 threads that it is
compared with, and run A repeated at 2 threads gave the same figures as at
4 threads, so the runs compare directly.

The channel costs the margins about 741 um2 (10.8 um over the inner
columns and their keep-outs). The margins' planned utilization in each run
follows.

===========  ======================  ==============  ==============
Run          Channel height from     North margin    South margin
===========  ======================  ==============  ==============
Committed    no channel              57.1%           53.4%
A            north 10.8 um, rows     64.2%           65.0%
             2.16 um lower
B            south 10.8 um           57.1%           85.6%
C            north 4.32, south 6.48  62.3%           69.0%
D            as C, rows kept         62.3%           69.0%
===========  ======================  ==============  ==============

Every split arrangement plans at least one margin above 62%, beyond the
60% of the specification's Regions section and beyond the 62% allowed for
this trial. This is a deviation from the 60% rule. The region table of run C, the best of them, reads (core coordinates)::

   Region     Rectangle (um, core)          Free     Cells    Util
   channel_a  118.79 12.96 134.78 181.44   2338.9   1372.6   58.7%
   channel_b  201.30 12.96 220.75 181.44   2921.2   1706.2   58.4%
   north      85.54 181.44 254.00 203.58   3306.7   2061.4   62.3%
   south      85.54 0.00 254.00 12.96      1573.8   1085.3   69.0%
   Routing channel 134.78 90.48 201.30 101.52 (um, core), no rows,
   4.32 um taken from the north margin and 6.48 um from the south

The west, middle and east strips are unchanged at 60.4%, 60.3% and 58.6%.

12. Cause
=========

The channel adds no track across the inner columns. The macros still
cover 168 um of each inner column's height wherever the gap stands, so a
vertical cut through them meets the same M4 and M6 tracks, only moved from
the margins to mid-height. The cut budget shows this: the whole cut at the
middle of the first inner column (v3) has 3,689 open tracks in the
committed run and 3,679 to 3,689 in every split run. Its "over the block"
figure counts the tracks within the replay rows' span, and that span grows
with the channel, so it moves little either way::

   Cut  Kind   At (um)  Nets  Tracks    Use  Block Tracks   Use   (committed)
   v3   macro   153.57  3607    3689  97.8%   1293   2454 52.7%
   Cut  Kind   At (um)  Nets  Tracks    Use  Block Tracks   Use   (run C)
   v3   macro   153.57  3767    3689 102.1%   1488   2841 52.4%
   v4   macro   186.83  3362    3689  91.1%   1488   2841 52.4%

What the channel does cost is margin area and margin height over the inner
columns. In run A the fenced north margin over the inner columns fell from
22.4 um to 13.7 um of height. Global placement's routability loop ended
the north group at a target density of 0.91 instead of 0.66, and the
global route's horizontal overflow grew in the north margin and over the
inner columns, while the channel itself stayed nearly free. The sums
below come from ``scripts/congestion_by_region.py`` on the first 20,000
overflowed tiles that the router's congestion report lists (the report
holds no more), by where each tile's centre lies::

   Where (horizontal overflow)   Committed     Run A     Run C
   north margin                      8,677    21,132     9,241
   over the inner columns            8,720    19,204     9,167
   between the inner columns           183     1,017       592

Run B kept the north margin whole and took the channel from the south
margin, which carries almost no overflow in any run. That margin's cells
(second pass-through stage, CSR, ring node, reset synchronizers, frame
writer staging) are planned there at 85.6%, and the worst placed path
became the reset fan-out (``reset_out_n`` to ``retry_timer_zero``,
-241.9 ps). The report's sampled vertical overflow in the west strip rose
from 6,748 to 43,518, and the cause of that rise was not traced. Run C
split the cost between the margins and came closest to the committed
route, but its wirelength is still 7.6% longer.

Run D keeps the rows in the channel, with the margins of run C. Global
placement put 3,414 cells into the channel, and the route came out worse
than run C's (266,939 against 223,459 tracks), so an empty channel is not
what costs the extra overflow. Its placed setup is near the committed
run's, on the replay room update (``peer_flit_mode`` to ``replay_room``,
-168.6 ps).

13. Results
===========

The table below compares the runs. Timing is placed setup at SS, overflow
the placed global route's total in tracks, wirelength its total in um, and
the cut figures are those of cut v3.

=========  ========  =======  =========  ===========  ============  ========  ========
Run        WNS ps    TNS ns   gpl cong.  Overflow     Wirelength    v3 whole  v3 block
=========  ========  =======  =========  ===========  ============  ========  ========
Committed  -173.3    -1.11    1.43       186,296      2,180,531     97.8%     52.7%
A          -159.5    -8.57    1.48       345,686      2,456,949     114.8%    51.6%
B          -241.9    -3.14    1.28       309,092      2,450,755     100.9%    57.2%
C          -331.6    -7.29    1.43       223,459      2,345,188     102.1%    52.4%
D          -168.6    -2.09    1.39       266,939      2,415,130     106.1%    58.9%
=========  ========  =======  =========  ===========  ============  ========  ========

The layer table of the global route of run C, against the committed one::

   Layer   Committed overflow   Run C overflow   Run C usage
   M2                  37,957           46,759        68.00%
   M3                  25,828           30,889        78.73%
   M4                  60,943           67,430        76.62%
   M5                  16,241           21,016        69.27%
   M6                  38,439           48,513        80.21%
   M7                   6,888            8,852        49.32%
   Total              186,296          223,459        70.22%

Placed setup in the split runs fails on the replay control
(``flush_pending`` to ``retry_count``, ``retry_limit`` and ``resync``, 32
to 41 levels) in runs A and C, and on the reset fan-out in run B. The
committed run's worst path is the same retry timer (``oldest`` to
``retry_timer_zero``, -173.3 ps).

``runs/floorplan_route_split.png`` is the congestion picture of run C,
drawn by ``scripts/congestion_image.py`` from its congestion report.

14. Result and what is open
===========================

No split arrangement beats the committed floorplan: every one routes with
more overflow and longer wiring, and none brings a cut under 70%. The
committed arrangement stays, and ``replay_split`` stays 0 (the committed
arrangement, checked to give the same region table, fences and macro
sites as before the setting). A run with the channel is one setting away.

* The whole cuts at the inner columns (v3, v4) stay over 70% in every run,
  at 91% to 115% with the channel. The channel cannot change that within
  this outline, since it moves tracks and adds none.
* Splitting all four columns was not run. It would take about 1,820 um2
  from the margins (168 um of block width), more than twice run A's cost.
* Each arrangement was placed once. Repeats at other thread counts (the
  committed floorplan at 2 and 8, run A at 2 and 4) gave the same figures,
  but no other density or placement setting was tried.
* The floorplan check's region item was not run on these builds. It would
  fail on the margins of every split run, as planned above.
* The congestion report lists only the first 20,000 overflowed tiles, so
  the sums by area above are partial.
