..
   ==========================================================================
   tree_hold.rst  Hold repair and legalization in the clock stage
   ==========================================================================

=======================================================
Run record: hold repair and legalization after the tree
=======================================================

1. Cause
========

In run F2 (``runs/route_rows.rst``, section 5) global routing rose from 15,241 tracks over
capacity on the placed design to 267,807 after the clock stage. The stage's own log shows where
the wiring came from. Hold repair met 3,897 endpoints with a total of -80.3 ns, inserted 4,824
HB cells, and no bound up to 30 um legalized them (612 cells unplaced at 10 um, 365 at 30 um).
The legalization without a bound then moved cells by 127,787 um in total and took the
half-perimeter wirelength from 1,602,004 to 1,766,175 um (+10.3%)::

   hold misses before repair: 3897 endpoints, 424 of them scan inputs
   [INFO DPL-0034] Detailed placement failed on the following 365 instances:
   hold legalization without a bound
   total displacement     127787.0 u

The hold endpoints were grouped by start and end on the stage's tree database (8_cts_tree.odb,
placement parasitics, both corners). The table below gives the largest groups.

====================================================  =========  =============
Start and end                                         Endpoints  Worst hold ps
====================================================  =========  =============
``pt_in`` ports to the pass-through first stage       547        -54.9
``cxl_m2s_data`` ports to the remap skid and main     800        -70.4
``mac_rx_data`` and ``mac_rx_sop`` to the writer      427        -74.3
Replay read groups from the next-group entries        349        -45.5
Framer stages to the framer output registers          208        -35.5
Replay slot to the issue entries                      135        -76.6
Scan inputs                                           424        -93.0
====================================================  =========  =============

Input ports carry a minimum delay of 0 ns from the mean register arrival, so every input
register clocked after the mean needs that much more path from its pin. Their port buffers
stand at the die edge and their registers fill the rows beside them, so the hold buffers found
no sites there. The register clock arrivals on the same database explain the internal groups.
The 9,547 registers of the builder's register tree lie from -9.8 to +29.4 ps of the mean at SS
(5th and 95th percentiles), but the 13,857 registers behind clock gates lie from -39.4 to
+63.2 ps, because each is one gate and one leaf buffer below the builder's sinks.

2. Changes
==========

Five changes were tried in the clock stage, each on its own commit, on run F2's
placed database (7_place.odb of commit ``4ac66f9``, the same netlist and placement) with::

   make global_route ROUTE_GATE=0 THREADS=6

Trials H3 and H4 ran with ``THREADS=4``. The clock stage runs at one thread in every trial.

* Leaf balance (trial H2). Every leaf that clocks registers alone and is earlier than the mean
  by more than 20 ps at SS and FF gets a BUFx4 delay buffer ahead of its leaf buffer, in up to
  three rounds. Before, only the leaves of port registers were balanced, and a delay buffer
  could land above a branch point (``port_balance_delay_0`` delayed nine leaves of the writer's
  input registers by 24 ps at FF). Rounds of 291, 66 and 5 leaves took 362 buffers.
* Input port buffers as delay cells (trials H1 and H3). Before hold repair, an input port buffer
  whose paths miss hold and keep more than 150 ps of setup takes HB1, then HB2, HB3 and HB4 in
  its place, while it still misses. At FF on a light load the four add about 1, 8, 16 and 27 ps
  over a BUFx2. Trial H1 took only buffers that drive register data pins alone (589 of 618).
  Trial H3 judges each buffer by the slack at its output (1,407 of 1,687, 668 of them HB4).
* Tree cells locked (trial H4). The stage's 4,122 clock tree cells are locked from the tree
  database to the end of the stage, so that legalization after hold repair keeps the arrivals
  that the repair saw. A framer register that stood 22 ps after the mean on run F2's tree
  database was clocked at 543.9 ps at SS in trial H1's last hold check, 163 ps after the
  register that shifts into it, and missed hold by 35.1 ps.
* Registers locked (trial H5, commits ``85d0a11`` and ``e9e0560``, reverted). All 23,513
  registers were locked for the whole stage as well, so that legalizing the gate clones, tree
  buffers and repair buffers in the full corners could not push registers away from their
  leaf. Hold repair then met 2,405 endpoints and inserted 3,491 HB cells, and the legalization
  without a bound moved cells by 14,298 um (at most 50.6 um). The stage stopped at its last
  ``check_placement`` with DPL-0033, because 124 locked registers of the issue entries and the
  framer failed the blocked layers check (DPL-0010) after ``optimize_mirroring``. The lock was
  reverted, and trial H5 was not routed.
* Registers locked until the tree is built (trial H6, commit ``39beff2``). The registers are
  locked from the start of the stage to the tree database only, and the repairs after the tree
  may move them again. On trial H4's tree database the legalizations before hold repair had
  moved framer output registers from their pins at y 204 um to y 112 um, 92 um from the other
  registers of their leaf, and that leaf's net spanned 104 um. On trial H6's tree database no
  leaf net spans more than 38.6 um.

3. Results
==========

The table gives the stage's figures on placement parasitics and the global route's overflow
after the tree, for run F2 and trials H1 to H4 and H6. Trials H1, H3, H4 and H6 each include the
changes of the trials above them in the list of section 2, trial H5 aside.

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             F2          H2          H1          H3          H4          H6
=================================  ==========  ==========  ==========  ==========  ==========  ==========
Hold endpoints before repair       3,897       3,614       3,203       2,315       2,306       2,398
Hold TNS before repair (ns)        -80.27      -74.55      -59.51      -39.10      -39.08      -38.78
Hold buffers                       4,824       4,499       4,068       3,415       3,409       3,486
Legalization, total moved (um)     127,787     123,024     25,565      21,709      20,970      16,785
Stage HPWL (um)                    1,781,336   1,776,317   1,626,826   1,598,352   1,596,876   1,591,407
Stage setup WNS (ps)               -207.0      -145.0      -149.8      -143.1      -145.8      -147.9
Stage setup TNS (ns)               -13.18      -17.20      -16.46      -14.97      -16.42      -15.47
Stage hold WNS (ps)                -6.4        -50.0       -35.1       -10.0       -7.4        -6.4
Cells after the stage              123,922     123,981     123,559     122,906     122,895     122,912
Cell area after the stage (um2)    17,892.5    17,901.7    17,846.4    17,731.0    17,728.7    17,727.7
Global route overflow (tracks)     267,807     256,759     68,078      55,217      54,276      52,038
Setup WNS at global route (ps)     -837.7      -510.8      -433.9      -351.6      -363.2      -374.8
Hold WNS at global route (ps)      -180.8      -302.9      -166.6      -126.6      -138.3      -132.2
=================================  ==========  ==========  ==========  ==========  ==========  ==========

The input port swap is what moved the route. With it, most input registers need no hold
buffer in the edge rows, the hold legalization moves cells by a fifth as much, and the route
after the tree falls from 256,759 to 68,078 tracks over. The leaf balance alone changed little,
and the lock of the tree changed the figures by less than the difference between runs. Keeping
the registers in place until the tree is built (trial H6) took the route after the tree from
54,276 to 52,038 tracks over and its setup TNS from -81.00 to -63.97 ns. The overflow by layer
of trial H4 is below, against run F2.

=====  ========  ========
Layer  F2        H4
=====  ========  ========
M2     32,474    7,260
M3     42,334    5,954
M4     31,345    11,223
M5     70,700    6,117
M6     59,621    19,815
M7     31,333    3,907
=====  ========  ========

``runs/tree_hold_route.png`` maps trial H4's overflow. Most of it lies over the frame buffer
and the north-east corner (vertical), and horizontally over the north row's west pair, as on
the placed design.

4. Clean runs F3 and F4
=======================

Runs F3 and F4 built commit ``d7e0e98`` (the first three changes of section 2) and commit
``39beff2`` (with the register lock of trial H6) on clean clones with an empty build and an
empty HOME, at six threads, the repair and clock stages at one::

   make global_route build/ctb/7_place.png cut-budget ROUTE_GATE=0 THREADS=6

Each took 53 minutes from synthesis to the end of global routing. Both placements equal run
F2's (-73.2 ps, -0.41 ns, 113,880 cells, 16,383.7 um2), and each clock stage repeats its
trial's figures to within ten cells (trials H4 and H6). The placed design's own global route (``make
route-placed``) was not run for them, and F2's 15,241 tracks stand for it.

================================  ==============  ==============  ==============
Figure                            F2              F3              F4
================================  ==============  ==============  ==============
Input port buffers swapped        none            1,407           1,388
Hold endpoints before repair      3,897           2,306           2,398
Hold buffers in the clock stage   4,824           3,409           3,486
Legalization, total moved (um)    127,787         21,638          17,107
Cells after the clock stage       123,922         122,891         122,922
Cell area after the stage (um2)   17,892.5        17,728.9        17,729.8
Setup WNS after the stage (ps)    -207.0          -145.7          -147.8
Hold WNS after the stage (ps)     -6.4            -7.5            -6.4
Global route overflow (tracks)    267,807         54,478          52,756
Setup WNS at global route (ps)    -837.7          -600.7          -420.7
Setup TNS at global route (ns)    -117.68         -68.89          -72.78
Hold WNS at global route (ps)     -180.8          -172.5          -241.9
================================  ==============  ==============  ==============

Setup at global route moves by up to 237.5 ps between runs whose clock stages end within
2 ps of each other (F3 at -600.7 ps, trial H4 at -363.2 ps), and hold at global route moves
with the one far clock gate that sets it (section 7). Those two figures therefore do not rank
the changes. The difference between F3 and trial H4, whose global routes ran at six and four
threads, was not traced.

5. Clock gate sites
===================

Trials G1 to G3 tried to keep each clock gate beside its registers. In run F4 the legalization
after cloning puts a gate on the nearest free site, and where its registers fill the rows that
site can be tens of micrometres away, so that 505 gates were then sized to ICGx4 for the wire
to their leaf buffers. In each trial, every gate (and in trials G1 and G2 every gate leaf
buffer) was put on the free site nearest its registers' centre and locked there until the tree
database, so that legalization moved ordinary logic aside instead. Free meant clear of locked
and fixed cells, the registers among them. Each trial ran from run F4's placed database
(commit ``39beff2``) with::

   make global_route ROUTE_GATE=0 THREADS=6

* G1. Gates and leaf buffers on free sites. Every gate stood within 12.7 um of its registers'
  centre, but 1,190 of the 1,337 gates then failed the placement check's blocked layers test
  (DPL-0010), because the ICG has M2 shapes and stood on an M3 supply strap. Once the lock was
  lifted, legalization moved the gates by up to 98.1 um (34,672 um in all). The worst hold path
  at global route was then a framer register clocked at 1,019.8 ps at SS, whose gate
  (``u_tx_framer.u_skid3_gate.u_gate_clone_57``, an ICGx1) had been moved 93 um from its leaf
  buffer and drove 36.7 fF at 480.6 ps of slew.
* G2 (commit ``18c0ef5``, reverted). As G1, with cells that have M2 shapes kept off the M3
  straps, and a gate whose site lies more than 10 um from the centre taking ICGx4 at once. No
  gate moved when the lock was lifted. 630 gates stood more than 5 um from their registers'
  centre (105.3 um at most), and every leaf buffer within 3.9 um.
* G3. As G2, with the leaf buffers legalized as in run F4.

The table gives the figures against run F4. The port register spread is the stage's own
figure after the leaf balance, on placement parasitics.

=================================  ==========  ==========  ==========  ==========
Figure                             F4          G1          G2          G3
=================================  ==========  ==========  ==========  ==========
Port registers at SS (ps)          -36.0 to    n/a         -32.3 to    -31.9 to
                                   +85.3                   +34.4       +34.5
Leaves delayed by the balance      360         92          86          87
Hold endpoints before repair       2,398       2,113       2,278       2,279
Hold buffers                       3,486       2,787       3,480       3,491
Legalization, total moved (um)     17,107      5,075       47,192      48,124
Stage HPWL (um)                    1,593,067   1,579,758   1,642,545   1,647,926
Stage setup WNS (ps)               -147.8      -316.3      -235.4      -177.5
Stage setup TNS (ns)               -18.27      -43.09      -12.57      -8.02
Global route overflow (tracks)     52,756      50,191      79,846      80,970
Setup WNS at global route (ps)     -420.7      -522.8      -433.7      -519.3
Hold WNS at global route (ps)      -241.9      -262.4      -86.8       -93.6
=================================  ==========  ==========  ==========  ==========

Trial G1's port register figure was taken before its gates moved and is left out. Trials G2 and
G3 bring the port registers within the sign-off's 50 ps on placement parasitics and take the
worst hold at global route from -241.9 to -86.8 ps, but the hold legalization moves cells by
almost three times as much, and the route after the tree ends 79,846 tracks over capacity
instead of 52,756. On trial G2's clock stage database the hold buffers stand 18.8 um from their
nearest load on average, against 9.8 um in run F4 (751 and 283 of them more than 30 um away),
because the gates now take the free sites among the registers that the hold buffers used. The
enable paths from ``mac_tx_ready`` to the framer's gate clones, now spread over their registers,
set the stage's setup in trial G1 (-316.3 ps with 36 levels, against -147.8 ps with 22). The
change was reverted, since the route overflow is the blocking figure. Leaf buffers made no
difference (G3 against G2).

6. Full run F5
==============

Run F5 built commit ``b1e3c25`` (the flow of run F4) on a clean clone with an empty build and
an empty HOME, at eight threads, the repair and clock stages at one, and went on to GDS with
one detailed-route pass. The sign-off then ran with ``--record``, and the project's checks of
the final layout ran by their make targets::

   make gds ROUTE_GATE=0 ROUTE_END_ITERATION=0 THREADS=8
   signoff run signoff/ctb.toml -j 6 --record --out build/signoff/ctb

The GDS took 100 minutes and the sign-off about 50. The placement equals run F2's (the same placed
DEF). The clock stage differs from run F4's a little, although it ran at one thread in both
on the same database (hold legalization 17,844 against 17,107 um, stage hold -31.7 against
-6.4 ps), which was not traced. The router's single pass took 32 minutes and left 243,297
violations, 65,981 of them shorts::

   [INFO DRT-0199]   Number of violations = 243297.
   Short                0  22722   2153  18518    513  11580    507   4860    243   4468     79    338

The table compares the sign-off figures with run F2's.

==========================================  ====================  ====================
Figure                                      F2, ``4ac66f9``       F5, ``b1e3c25``
==========================================  ====================  ====================
Global route overflow after the tree        267,807 tracks        53,080 tracks
Router violations after one pass            601,707               243,297
Setup WNS at SS (sign-off)                  -854.0 ps             -365.9 ps
Setup endpoints missing at SS               1,308                 812
Hold WNS, worst corner                      -175.2 ps             -144.5 ps (FF)
Port registers from the mean at SS          291.8 ps              222.3 ps
Clock tree pins over 60 ps at SS            1,037                 955
Pins over the slew limit at SS              3,892                 1,451
LVS shorts                                  4,083                 4,677
Router checker shorts                       145,905               42,873
==========================================  ====================  ====================

The verdict is SIGNOFF FAIL with 22 groups passing. Routing, DRC, LVS, slack, clocks and
electrical are open on the pending list, and the record group failed only because its pending
row named a record that this run then wrote, so the row was removed::

   SIGNOFF FAIL ctb (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical

The flow's own final report read -365.9 ps of setup and -144.5 ps of hold, the sign-off's
figures to the tenth of a picosecond, since both read the extracted parasitics of each corner.
The worst setup path at SS is the receive unpacker's bank select to ``c_data`` (14 levels).
The worst hold at FF is the framer's ``s1_entry`` to ``o_data``. Its capture register is clocked
at 531.7 ps against 253.0 ps for the launch, because its gate
(``u_tx_framer.u_output_gate.u_gate_clone_33``, an ICGx4) drives 41.7 fF of wire to its leaf
buffer. The worst clock pin slew, 497.7 ps at SS, is at
``u_tx_framer.u_skid1_gate.u_gate_clone_51/CLK``, a gate at x 252 um, y 107 um that stands
about 135 um from the tree buffer that feeds it, while the buffer's seven other gates stand
within about 80 um of it. When the gate moved there was not traced. LVS shorts rose against run F2 although the router's shorts fell, and the
cause was not traced. ``runs/tree_hold_final.png`` shows the layout and
``runs/tree_hold_final_route.png`` the global route's overflow after the tree.

7. What is left
===============

Every bounded legalization after hold repair still fails in every trial (147 cells
unplaced at 30 um in trial H1, pass-through first stage and issue entries among them), so
the stage still legalizes without a bound. On trial H4's tree database, 372 of the 1,337
clock gates stand more than 20 um from their own leaf buffer and some 110 um, because the
legalization after cloning found no free sites in the full pin channels. One clone of the
framer's output gate stands 99.5 um from its leaf buffer, whose 16 registers span 104 um. With
global-route parasitics, that leaf clocks its registers at 606.7 ps at FF against a mean of
about 254 ps, which is the worst hold path at global route (-126.6 ps in trial H3). The stage's
placement parasitics do not show it, because they estimate clock wires on M5 without
detours. Trial H6 keeps every leaf within 38.6 um, but 373 gates still stand more than 20 um
from their leaf buffer, and its worst hold path at global route is a framer scan input clocked
at 516.5 ps at FF (-132.2 ps). In run F4 it is another framer scan input, clocked at 624.7 ps
(-241.9 ps).

Putting the gates on sites beside their registers (section 5) cures the far gates and brings
the port registers within 50 ps on placement parasitics, but the hold buffers then lose those
sites and the route after the tree overflows by half as much again. The corners have no room
for both, which points back to the utilization (56.8% against the specification's 52%) and to
the hold buffers themselves rather than to the tree.

Not run: detailed routing or sign-off of any trial, and the trials at other thread counts.
The register offsets and hold groups above were read from run F2's tree database only. The
port registers still lie from -36.0 to +85.3 ps of the mean at SS in run F4 against the
sign-off's 50 ps, since the balance delays only early leaves, and from the sign-off they lie
up to 222.3 ps late at SS in run F5.
