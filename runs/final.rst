..
   ==========================================================================
   final.rst  First full pass to GDS and its sign-off
   ==========================================================================

====================================
Run record: first full pass to GDS
====================================

1. Run
======

``make gds`` took commit ``84a57f2`` (``PEERS`` = 2, 40% utilization, die
287.820 x 221.400 um) from synthesis through placement, the clock tree,
global and detailed routing, fill and the GDS stream, with OpenROAD pinned
at 8 threads for the placement, routing and fill stages and at 1 thread for
the repair stages. The global route ran with the stage settings of commit
``c373580`` (five overflow iterations, no repair on routed parasitics), and
the detailed route stopped after the router's first pass. The sign-off then
ran on the final database and GDS in both modes. This is the dirty first
pass that the plan asks for: its purpose is to find what closure needs.

The picture of this pass's layout was replaced by that of the closure run
(section 11).


2. Clock tree
=============

The register tree is the fourth tree of ``runs/cts.rst`` (leaf clusters of
16 sinks and 20 um, branches over the macros, no double-spacing rules). The
macro branch needed four delay buffers. With three the macros arrived at
450.8 ps, more than 10 ps before the target, and the fourth brought them to
474.9 ps against a register mean of 518.4 ps, a lead of 43.5 ps instead of
the specification's 50 ps.

==========================  =================  =================  =================
Figure                      Tree built         After setup        After hold
==========================  =================  =================  =================
Setup WNS                   -498.7 ps          -160.8 ps          -601.5 ps
Setup TNS                   -26.3 ns           -0.53 ns           -44.8 ns
Setup endpoints failing     650                8                  n/a
Hold WNS                    -134.5 ps          n/a                -103.3 ps
Hold endpoints failing      14,659             n/a                n/a
Cells                       112,962            n/a                135,268
==========================  =================  =================  =================

The worst setup paths before the repair were clock-gate enables
(``u_tx_framer.u_skid1_gate`` at -498.7 ps): a gate sits high in the tree, so
its enable has the time from the register mean to the gate's own, earlier
clock less. Setup repair brought the design to -160.8 ps over eight
endpoints. Hold repair then inserted 14,104 buffers (3.4% more area) and
left -106.6 ps, and setup fell to -601.5 ps on paths in the scheduler
(``g_peer[0].withheld`` to ``s2m_credit_count``) that had not missed before.
The legalization after hold repair may move a cell up to 2,000 sites and 400
rows, and the inserted buffers crowded the regions with the most scan
inputs, so the likely cause is cells moved away from their neighbours. This
was not traced.

3. Global route
===============

The global route is in ``runs/route.rst``: 65.83% of the derated tracks in
use and 169,342 tracks over capacity after five iterations, nearly all in
the two channels between the replay columns. Timing on the global-route
parasitics fell to WNS -682.0 ps, TNS -318.5 ns and hold WNS -240.9 ps.

The detailed route ran two passes of the router (0 and 1) on 8 threads.
After pass 0 (41 minutes) it reported 414,164 violations, mostly
end-of-line keep-outs, shorts and cut spacing on M2 to M6::

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl        0      0      0      0  10391      0  17061      0  10904      0    964      0
   EOL              0   8529      0   7809      0   5722      0   3748      0   1553      0    279
   Metal Spacing  567   6150      0   6939      0   6477      0   7632      0   3149      0    325
   Short            0  30837   2401  26797    656  22687   2716  16190   2917  20493    173    650
   eolKeepOut       0  38340      0  28198      0  33871      0  43941      0  17492      0    939
   Total wire length = 2428614 um, vias 2150090

Pass 1 (46 minutes) left 287,389, and the router stopped there as set
(1 hour 28 minutes for the stage)::

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl        0      0      0      0   6838      0   8032      0   7653      0   2670      0
   EOL              0   5623      0   6849      0   6136      0   4114      0   1575      0    608
   Metal Spacing  503   4174      0   5858      0   5115      0   3820      0   2732      0    641
   Short            0  19672   1918  18099    506  14136    613   8672    709  25970    314   1340
   eolKeepOut       0  24084      0  23310      0  32889      0  22770      0  16687      0   2199
   Total wire length = 2432397 um

The routed database is therefore not a clean layout: it has over 100,000
shorts. The fill stage first stopped on ``DPL-0050`` (no filler for the
SLVT implant), and the SLVT fillers and decaps were added to the list.

4. Sign-off
===========

The fill stage placed SLVT and LVT fillers and decaps (229,376 cells with
them, 29,500.6 um2), extracted the routed wires with OpenRCX and timed them
at SS and FF: setup WNS +111.4 ps and hold WNS -99.4 ps by the flow's own
report. That report never read the SPEF that it wrote, so it timed pin
loads alone (``runs/timer.rst``). With over 100,000 shorts in the wiring
these figures describe no real layout, and the sign-off's own extraction
was not completed.

The sign-off ran on the final database and GDS of this pass, from a
checkout of commit ``84a57f2`` that shares the build folder, in five runs
side by side so that the quick groups report first. The function groups
(lock, design, bench, coverage, mutants, size) ran before it on the same
commit and passed, and their figures are recorded in ``runs/signoff.csv``
(``--record``). The layout runs gave the results below by the time this
record was written.

==========================  ==========  ============================================================
Group                       Result      Reason
==========================  ==========  ============================================================
placement                   pass        every instance placed legally, taps as the kit needs
macros                      pass        16 macros inside the die, no overlap, on the grid
grid                        pass        every supply pin on a supply net in one piece
antenna                     pass        the kit has no antenna rules
structure, crossings        open        Yosys stops reading ``final.v``: a net and a buffer of the
                                        macro branch share the name ``macro_clock_trunk``
equiv, rtl                  open        the same name clash in ``final.v``
gatesim                     open        12 of 13 items pass (the synthesized netlist passes the
                                        bench); the final netlist stops on the same name clash
corners                     pass        slow and fast corners in every mode, one set of RC rules
slack                       open        setup -1.114 ns at func SS (4,480 of 46,038 endpoints),
                                        -0.472 ns at TT, -0.252 ns at FF; hold -0.296 ns at SS and
                                        -0.282 ns at FF, in both modes
electrical                  open        3,882 pins over the slew limit at func SS (worst 1.02 ns
                                        against 0.32 ns), 34 over capacitance
parasitics                  open        ``macro_clock_trunk`` has no parasitics (the name clash)
clocks, sdc, constrained,   not ended   running when the session closed
exceptions
power, ir                   open        the same name clash in ``final.v``
lvs                         open        2,171 shorts traced in the GDS, VDD to VSS among them
drc                         not ended   running on the 269 MB GDS
==========================  ==========  ============================================================

The name clash is the flow's: ``8_cts.tcl`` named the trunk buffer and the
net it drives alike, which OpenDB allows and Verilog does not. The nets of
the macro branch now carry a ``_net`` suffix, for the next pass.

5. What closure needs
=====================

The pass shows four things that closure needs, in this order.

* Routing room in the replay channels. Each channel is 14.7 um wide with
  its keep-outs, holds 30% of the replay unit and faces the pins of four
  macros. The global route must end with no overflow before a detailed route
  is worth its hour. The region table allows wider channels
  (``channel_width``) at the cost of die width, which the frozen outline now
  holds, so the channel contents (the bank write and read registers) must
  shrink or move to the margins instead.
* A tree with less skew. Register arrivals spread about 70 ps between the
  5th and 95th percentiles, and the pass-through and east registers sit up
  to 100 ps after the mean. That makes 14,000 to 19,000 hold buffers, leaves
  the pass-through inputs short of hold, and fails the sign-off's rule for
  port registers (30 ps or 5% of the period from the mean).
* Hold repair that keeps setup. The legalization after it moved cells far
  enough to turn -160.8 ps into -601.5 ps. A smaller displacement bound and
  repair after a better tree are the next steps.
* Clock-gate enables. A gate high in the tree gives its enable less than a
  cycle (-498.7 ps before repair on ``u_tx_framer.u_skid1_gate``). Gates can
  be cloned per leaf cluster, or their enables registered a cycle earlier.

=====================================
Run record: second full pass to GDS
=====================================

6. Run
======

The second pass ran on the frozen RTL of commit ``1a8f19e``, from the
placed database that ``make ci`` built on commit ``2d67805`` (setup WNS
-8.9 ps at SS). The clock stage, global route, detailed route and fill ran
with the flow of this record's commit, OpenROAD pinned at 1 thread for the
clock stage, 4 threads for the global route and 14 for the detailed route.
Two earlier attempts of this pass are recorded in ``runs/cts.rst``,
sections 6 to 8, and ``runs/route.rst``, section 7. The first was stopped in
detailed routing, and the second was clocked again after its hold repair
was found to use no delay cells.

7. Clock stage
==============

The register tree clusters the clock gates eight at a time within 40 um,
and the macros hang on the repeater branch of ``runs/cts.rst``, section 7.
The stage's log reads::

   macro branch: leads SS 91.33246677309057 FF 80.91990773902123 ps
   macro branch: 1 delay buffers, leads SS 57.89513590439867 FF 62.29832094900411 ps

Setup repair met setup on the placement's parasitics. Hold repair, with the
delay cells freed, found 9,069 endpoints and left -30.0 ps on
``u_rx_writer.end_empty[0]``. Setup fell to -184.6 ps after its
legalization, and the second setup repair brought it back. The table gives
the stage's figures at SS for setup and at SS and FF for hold.

==========================  =================  =================  =================
Figure                      Tree built         After hold         End of stage
==========================  =================  =================  =================
Setup WNS                   see section 6      -184.6 ps          -7.5 ps
Setup TNS                   of runs/cts.rst    -8.57 ns           -0.020 ns
Hold WNS                                       -25.9 ps           -27.9 ps
Cells                       112,468            122,579            122,552
==========================  =================  =================  =================

8. Routing
==========

Global routing kept back 0.25 of M2 and M3, 0.15 of M4 and M5 and 0.10 of
M6 and M7, with five overflow iterations and no repair. It left 31,890
tracks over capacity::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2        840150   373218      44.42%         7 /  1 /   6654
   M3       1169543   644146      55.08%         1 /  9 /   4321
   M4       1022061   467703      45.76%         7 /  1 /   4868
   M5       1338778   676574      50.54%         1 /  7 /   3344
   M6       1440470   801725      55.66%         7 /  1 /  10837
   M7       1454654   455850      31.34%         1 /  6 /   1866
   Total    7265656  3419216      47.06%        24 / 25 /  31890
   Total wirelength: 2241726 um

The worst 30 um tile (8,801 tracks) is the north end of the second replay
channel, between 210 and 240 um across and 180 and 210 um up. The nets of
the overflowed tiles there are mostly the replay unit's: the slot entries,
the next-page table's 256 clock gates and their clock nets, the write data
and the scan enable tree. The next-page table (2,048 flip-flops behind 256
clock gates) is placed in the north margin, which is 16 um tall, above the
channel whose mouth also carries the channel's own traffic.

The detailed route ran three router passes (0 to 2) on 14 threads in 57
minutes and ended with 178,954 violations, after 211,381 and 172,027::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   4622      0   5416      0   2333      0   1054      0
   EOL                  0   4432      0   4193      0   3924      0   2107      0    867      0    331
   Metal Spacing      383   3261      0   3758      0   2908      0   1955      0   1034      0    336
   Short                0  16888   1477  13513    368  11629    458   5249    250   8454    191    630
   eolKeepOut           0  18750      0  15045      0  23870      0  11816      0   6053      0   1062
   Total wire length = 1994379 um.
   Total number of vias = 1767693.

The fill stage placed LVT and SLVT fillers and decaps (224,797 cells with
them, 29,500.6 um2), and the GDS is 220 MB.

9. Sign-off
===========

``signoff run signoff/ctb.toml -j 12 --record`` ran on the final database
and GDS of this pass in both modes, from a checkout of commit ``ff09790``
that shares the build folder, and every group ended (44 minutes). It wrote
``runs/signoff.csv``. Its verdict is SIGNOFF FAIL with 21 groups passed. The
table below gives each group that did not pass.

==========================  ==========  ============================================================
Group                       Result      Figures
==========================  ==========  ============================================================
slack                       open        setup -0.706 ns at func SS (2,774 of 46,072 endpoints),
                                        -0.396 ns at TT, -0.214 ns at FF, worst from
                                        ``u_replay.d_bank[0]`` to ``u_tx_framer.o_data``; hold
                                        -0.086 ns at SS and -0.079 ns at FF (1,286 endpoints), worst
                                        from ``mac_rx_sop[6]``; shift mode meets setup (+0.156 ns)
clocks                      fail        port registers up to 96.8 ps from the mean at func SS
                                        (1,550 of 4,140 over 50 ps), 84.4 ps at TT, 78.8 ps at FF;
                                        clock-pin slew 109.7 ps at TT on 2 pins (at most 60 ps)
electrical                  open        2,054 pins over the slew limit at func SS (worst 1.08 ns on
                                        the replay next-page table), 49 over capacitance
ir                          fail        static drop 6.48% on VDD (45.4 mV) and 5.47% on VSS,
                                        against 3%
routing                     open        39 of 43 checker items fail, 93,318 markers
lvs                         open        1,373 shorts, VDD to VSS among them
drc                         open        10,795 markers in 13 judged rules on 134 of 667 windows
record                      fail        the pending row of the first pass's record had to go; the
                                        run wrote 44 figures
==========================  ==========  ============================================================

The groups that passed include structure (with the 15 constant frame
outputs listed), equiv, rtl, gatesim (24 items, the final netlist too),
crossings, parasitics, power (214.8 mW, of which 144.4 mW is the macros'),
sdc, constrained, exceptions, corners, placement, macros and grid. The
project's own checks of the final layout, ``make floorplan-check``,
``scan-shift-check``, ``x-check`` and ``slvt-share`` with ``STAGE=final``,
all passed: 40.0% utilization after the scan swap, 16 chains shifting
(1,401 to 1,402 registers on ``clk``, 109 on ``ring_clk``), no control
output unknown after reset, and 2.70% SLVT.

Against the first pass, setup at SS improved from -1.114 to -0.706 ns, hold
from -0.296 to -0.086 ns, slew misses from 3,882 to 2,054 pins and LVS
shorts from 2,171 to 1,373. The lock group was judged here through a link
to the locked limits beside the checkout.

With the pending rows of the clocks and IR figures added and the first
pass's record row removed (commit ``8e3b760``), the same command ran again
on the same layout at 6 cores in 48 minutes. Its verdict is SIGNOFF OPEN:
21 groups pass, and routing, ir, drc, lvs, slack, clocks and electrical
are open, each with the figures above. That run wrote ``runs/signoff.csv``
again.

10. What closure needs
======================

* Routing room at the north end of the second replay channel. The
  next-page table of the replay unit (2,048 flip-flops behind 256 clock
  gates) sits in the 16 um north margin above that channel's mouth. It needs
  a region of its own in the 32 um south margin, or the margins need to
  swap heights, before global routing can end without overflow.
* A clean detailed route, then a repair on extracted parasitics. The
  router does not converge while global routing overflows, and the slew,
  setup and hold misses above sit on wires with shorts. A post-route ECO
  stage was drafted but not run: its legalization with every older cell
  locked had not ended after 20 minutes on the first pass's database.
* Port registers near the mean. The ``rx_writer`` input registers sit on
  the late end of the ungated register tree (up to 97 ps after the mean at
  SS). They need a branch of their own, or the early gated trees need delay.
* A denser power grid. The first IR figure of the project is 6.48%, twice
  the limit, with the worst drop east of the replay columns.

=======================================================
Run record: closure run on the 52% outline
=======================================================

11. Run
=======

``make gds`` and then ``make signoff`` ran on a clean clone of main with
``ROUTE_GATE=0 ROUTE_END_ITERATION=0`` and an empty ``HOME``, from the
closure RTL (``0fa1591``), the outline at 52% with bank halves
(``runs/floorplan.rst``), the grid sized against drop
(``runs/power_grid.rst``), the clock stage with leaf-order scan chains
(``runs/cts.rst``) and the route gates. OpenROAD ran at 8 threads up to
global routing and at 12 threads from the detailed route on, and at 1
thread in the repair stages. The clone was brought forward to the
commits below while the run went on, and make reran only what their
changes touched.

* ``b33f6d0`` and ``302809b`` changed the post-route stage, after it
  aborted and after its incremental global route stalled (section 13).
* ``b211b8a`` added the floorplan's ``replay_split`` setting, off by
  default. Its floorplan and grid stages ran again and gave the same
  databases, so placement and later stages did not rerun.

The figures of this record and of the README come from the sign-off run of
commit ``302809b``. The first detailed route ran at 8 threads with two
passes and was stopped after ten minutes for time. It was started again at
12 threads with one pass.

The picture is ``runs/final.png``, drawn by ``make gds`` with
``scripts/layout_image.py``. Macros are tan and each unit's cells have
their own colour. A logic cell takes the unit of the nearest named register
through its signal nets (``scripts/unit_map.py``). The signal wiring of M2
to M7 darkens each pixel by its metal share, and fill cells and the power
grid are left out. The colours are listed below.

=================== ==================
Unit                Colour
=================== ==================
``u_tx_remap``      blue
``u_tx_packer``     cyan
``u_replay``        green
``u_tx_framer``     violet
``u_rx_writer``     orange
``u_rx_unpacker``   red
``u_rx_restore``    brown
``u_scheduler``     pink
``u_csr``, ring     olive
``u_passthrough``   grey
clock buffers       black
=================== ==================

.. image:: final.png
   :width: 400

12. Stages
==========

The table below gives each stage's figures at SS from the flow's own
reports. The stage times are wall-clock on a machine shared with other
runs.

=====================  ==========  ==========  ==========  ==========  ==========
Stage                  Setup ps    TNS ns      Hold ps     Cells       Time
=====================  ==========  ==========  ==========  ==========  ==========
Placed                 -173.3      -1.11       +1.2        109,238     8 min
Clock stage            -241.7      -2.87       -51.8       118,346     15 min
Global route           -277.3      -16.53      -27.9       118,346     6 min
Detailed route, RCX    -460.1      -82.66      -33.8       118,346     38 min
=====================  ==========  ==========  ==========  ==========  ==========

The detailed route row is the post-route stage's timing on the extracted
wiring before its repair. Placed setup fails the -50 ps rule on the replay
unit's retry timer (``oldest`` to ``retry_timer_zero``, 38 levels) and on
the synchronized reset's fanout. After the tree the replay unit's frame
descriptors lead (``g_descriptor`` to ``send_left``, -209.9 ps), and on
routed wiring the same paths reach -460.1 ps.

Global routing after the tree ends 309,189 tracks over capacity, against
186,296 on the placed design, with the clock tree's and hold repair's
9,108 cells added.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        633473   456415      72.05%     20 /  1 / 71649
   M3        864968   722963      83.58%      2 / 63 / 55421
   M4        711235   578343      81.32%     17 /  1 / 87155
   M5        970336   673226      69.38%      2 / 22 / 30041
   M6        971117   782527      80.58%     15 /  1 / 50610
   M7        921856   435891      47.28%      2 / 17 / 14313
   Total    5072985  3649365      71.94%     58 / 105 / 309189

The gate fails on it (``route-overflow`` in the checks below), and the
route gate off carried the layout on. One pass of the detailed router took
32 minutes at 12 threads and ended at 718,412 violations.

13. Post-route stage
====================

The post-route stage ran twice on this layout and finished neither time.
The first run aborted in setup repair's last-gasp phase, in odb's journal
(``commitEco`` from ``repairSetup_LastGasp``, signal 6), after electrical
repair. With that phase skipped (``b33f6d0``) the repairs finished in 4.3
minutes (3,004 cells added, 732 resized, 1,186 Vt swaps, 117,614 cells
locked, 996 moved more than 10 um). The incremental global route of the
6,978 changed nets then ran for 25 minutes on one thread without ending
and was stopped. With the route gate off the stage now passes the detailed
route's database on unrepaired (``302809b``), which is what the sign-off
below judged. The stage with the gate on, its default, is unchanged and
has still not been seen to end on any layout.

14. Sign-off and checks
=======================

``make signoff`` ran the frozen layout's sign-off, the ECO lane and the
project's checks side by side. Its count line is below.

::

   10 passed, 3 open (listed in signoff/pending), 9 failed
   failed: route-overflow route-violations signoff eco-gds signoff-eco
           scan-shift-eco slvt-share-eco views-eco views

The route checks failed unlisted because their pending rows were written
after the run had read them. The sign-off's verdict was SIGNOFF FAIL with 21
groups passing: ``ir`` failed only because its pending row from the second
pass had nothing left to hold (the drop is now within 3%), and ``record``
because ``runs/signoff.csv`` still held the second pass's figures. Routing,
DRC, LVS, slack, clocks and electrical were open. The lines below are the
sign-off's own.

::

   fail setup/func/SS: -0.46011 ns, u_replay.g_descriptor[44].entry[3]_reg/QN to u_replay.send_left[4]_reg/D; 973 of 46276 endpoints miss
   fail hold/func/FF: -0.051964 ns, cxl_m2s_data[208] to u_tx_remap.skid_data[208]_reg/D; 349 of 46274 endpoints miss
   fail port_skew/func/SS/clk: 0.067147 ns (at most 0.05), u_tx_remap.skid_data[208]_reg/CLK at 0.6176, mean 0.5504; 9 of 4144 port registers over
   fail slew/func/TT: 140.9 ps (at most 60), u_replay.descriptor_entry_index[2]_reg/CLK; 18 of 21229 pins over
   fail shorts: 2807 shorts: _007672_ to clk, mac_tx_data[424] to mac_tx_empty[0], VDD to VSS ...
   Worstcase IR drop: 1.37e-02 V, Percentage drop: 1.95 % (VDD); 1.78 % (VSS)

The table compares the second pass (``1a8f19e``, 40%) with the closure run
(52%). Figures are the sign-off's at func SS unless stated.

================================  ==================  ==================
Figure                            Second pass         Closure run
================================  ==================  ==================
Die (um2)                         63,723              56,189
Global route overflow (tracks)    31,890              309,189
Router violations                 178,954 (3 passes)  718,412 (1 pass)
Setup WNS                         -0.706 ns           -0.460 ns
Hold WNS, SS                      -0.086 ns           -0.061 ns
Port registers from the mean      96.8 ps             67.1 ps
Clock-pin slew at TT              109.7 ps            140.9 ps
Slew pins over                    2,054               1,290
LVS shorts                        1,373               2,807
Static IR drop, VDD               6.48%               1.95%
Power at TT                       214.8 mW            216.6 mW
================================  ==================  ==================

The project's checks of the final layout passed the scan shift through all
16 chains (15 of 1,408 and one of 109 registers), the four-state reset
simulation, the SLVT share (4.01%) and the receive latency probe. The
region areas (west 65.0%, south 64.2%, east 62.7%) and the clock tree slew
(404 pins over 60 ps at SS, worst 231.0 ps) are open. The hand-off views
were built, and their Liberty check failed setup at two ports by up to
10.49 ps against a 10 ps tolerance, while the LEF and SDC checks passed.
The ECO lane is recorded in ``doc/eco.rst``: its legalization failed on
471 cells after 16 minutes, and every check of the ECO database failed for
want of it.

``signoff run signoff/ctb.toml --record -j 12`` then ran on the same layout
with the pending rows brought up to date (commit ``aabebac``). Its verdict
is below, and it wrote ``runs/signoff.csv``.

::

   SIGNOFF OPEN ctb (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

15. What failed or was not checked
==================================

* The detailed route ran one pass, so its violation count says little of
  what more passes would reach. The sign-off's DRC ran on 118 of 588
  windows.
* The post-route repair did not run on the judged layout (section 13).
* No ECO database existed in this run, so the ECO's sign-off, views, scan
  shift and banned count were not run on one. A later ECO run on this
  layout, with a larger legalization window, is recorded in
  ``runs/eco.rst``, section 10.
* ``make gds`` was brought forward through three commits during the run
  (section 11). A ``make signoff`` from one commit without interruption
  was not run.
