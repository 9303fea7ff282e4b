..
   ==========================================================================
   growth.rst  Cells added and resized after synthesis
   ==========================================================================

==========================================
Run record: cell growth after synthesis
==========================================

1. Runs
=======

The databases of the closure run (commit ``302809b``) were compared stage by stage with
``scripts/cell_growth.tcl``, which lists the cells that a stage added, removed or resized, by
kind, by the net they serve, by unit and by region of the floorplan. Each comparison was run
as follows, with the closure build's fence file for the regions::

   GROWTH_BEFORE=$CTB_BUILD/7_repair.odb GROWTH_AFTER=$CTB_BUILD/7_place.odb \
   GROWTH_REGIONS=$CTB_BUILD/floorplan_fences.txt GROWTH_REPORT=growth.txt \
     openroad -threads 1 -no_init -exit scripts/cell_growth.tcl

Taps, end caps, fillers, decaps and macros are left out of every count. The script names each
kind of added cell by the name that the tool or the flow gives it, and it stops on an added
cell of no listed kind. On a copy of ``7_place.odb`` with one extra buffer named
``unplanned_buffer_0`` it failed with ``1 added cells of no known kind``, on a database that
does not exist with ``database ... cannot be read``, and on a fence file with a bare
``region`` line with ``region line not read``.

Seven side runs were made at one thread each with the flow's settings and the changes of
section 5. Runs A and B repeated the repair and placement stages (``7_repair``, ``7_place``)
on the closure run's stitched database, and runs C0 to C4 the clock stage (``8_cts``) on run
A's placed database. Their databases were not taken into the flow.

2. Cause
========

After the scan swap the closure netlist holds 94,678 cells of 12,846.4 um2. The frozen netlist
of ``1a8f19e`` held 93,427 cells of 12,743 um2, and the earlier figure of 40% growth compares
the closure run's routed cells with that netlist. Measured on its own netlist the closure run
grew by 25.0% in cells and 39.0% in area, all of it in the repair and clock stages. Global
routing, the detailed route, the post-route stage and the final stage added and resized
nothing. The table below gives each stage's change.

=================  ========  =========  =======  ========  ===========  ========  ==========
Stage database     Added     Added um2  Removed  Resized   Resized um2  Cells     Area um2
=================  ========  =========  =======  ========  ===========  ========  ==========
3_scan_swap                                                             94,678    12,846.4
6_scan_stitch      0         0          0        0         0            94,678    12,846.4
7_repair           14,515    2,188.5    2        39,554    +1,498.7     109,191   16,533.5
7_place            90        10.4       43       1,426     +8.0         109,238   16,546.9
8_cts_tree         4,539     843.3      8        85        +1.3         113,769   17,389.3
8_cts              4,594     468.5      17       1,640     +7.2         118,346   17,862.7
9_grt              0         0          0        0         0            118,346   17,862.7
final              0         0          0        0         0            118,346   17,862.7
=================  ========  =========  =======  ========  ===========  ========  ==========

The 5,016.3 um2 of growth from ``3_scan_swap`` to ``8_cts`` has the causes below, largest first.

=========================================================  ========  =========  =======
Cause                                                      Cells     Area um2   Share
=========================================================  ========  =========  =======
Resized cells, mostly by the gain rule of repair_design    41,059    +1,510.7   30.1%
Gain buffers                                               6,211     1,197.1    23.9%
Clock trees, dummy loads, macro branch, port balance       4,190     795.1      15.9%
Long-net buffers (wire, load_slew, rebuffer)               3,915     584.4      11.7%
Hold cells                                                 4,562     465.6      9.3%
Port buffers                                               3,344     342.0      6.8%
Scan enable tree of the flow                               1,092     106.1      2.1%
Tie cells                                                  361       15.8       0.3%
=========================================================  ========  =========  =======

The largest cause was not added cells but resized ones. Before it buffers, ``repair_design``
with ``-buffer_gain`` sizes drivers up until the ratio of their load to their input capacitance
is within a bound (its early sizing, at the tool's default ratio). Its own summary counts only
the 39 cells that its slew and capacitance repair resized (``[INFO RSZ-0039] Resized 39
instances``), while the databases differ in 39,554 masters, 25,896 of them larger. The largest
changes were these::

   SDFHx1_L > SDFHx4_L          8743    +764.8
   BUFx2_L  > BUFx6f_L          2792    +203.5
   OAI21xp5_L > OAI21x1_L       1618     +70.8
   INVx1_L  > INVx3_L           2298     +67.0

The same gain rule put a BUFx24 under each of the 1,024 leaf buffers of the flow's own scan
enable tree (448 um2), although that tree already limits each leaf to 24 loads. The scan enable
trees therefore hold 2,186 cells and 580.3 um2. Of the other gain buffers, 1,968 sit on nets of
5 to 16 loads that span at most 25 um.

The tree stage gave each of the 384 clock gates of the replay page table (``g_next``, 8
registers each) and the frame descriptors (``g_descriptor``, 5 registers each) a tree of three
BUFx16f, 1,152 cells and 369.6 um2, and added 1,308 dummy loads (``clkload``, 102.8 um2).

Hold repair added 4,562 cells, while its last line counts only its last pass (``Inserted 1798
hold buffers``). Of these, 2,165 lie between an input port and its registers (west 915, north
726, east 510, south 14), since every input's minimum delay is 0 ps from the mean clock
arrival. Before the repair 524 of the 3,772 endpoints that missed hold were scan inputs.

3. Where the cells sit
======================

The table below gives, for each region of the floorplan's table, the area of the cells kept
from the scan netlist at their synthesized size, the area after the clock stage, and both
against the free area of the region as built.

===========  ========  ========  =========  ==========  ========
Region       Free um2  Kept um2  Kept fill  After um2   After
===========  ========  ========  =========  ==========  ========
west         4,994.1   3,248.3   65.0%      4,292.6     86.0%
middle       3,793.7   2,251.2   59.3%      3,012.4     79.4%
channel_a    2,327.3   1,070.3   46.0%      1,621.3     69.7%
channel_b    2,909.5   1,486.6   51.1%      2,142.4     73.6%
north        3,612.7   2,076.6   57.5%      3,154.4     87.3%
south        2,032.7   1,304.1   64.2%      1,647.4     81.0%
east         2,246.3   1,408.8   62.7%      1,992.3     88.7%
all          21,916.3  12,845.9  58.6%      17,862.8    81.5%
===========  ========  ========  =========  ==========  ========

The north margin took the most added area (781.5 um2, with 965 clock buffers and 1,332 hold
cells), then the west strip (728.5 um2, with 1,245 hold cells). Every region grew by 16.8 to
29.8 points of its free area.

By unit (each cell counted in the unit of the register or macro that it feeds, as the floorplan
places cells) the growth was as follows.

=================  =========  =========  =======  ==========================================
Unit               Scan um2   After um2  Growth   Largest added kinds (um2)
=================  =========  =========  =======  ==========================================
u_passthrough      470.4      910.2      93.5%    wire 141.7, ports 104.7, hold 75.9
u_rx_writer        931.5      1,430.7    53.6%    gain 121.0, wire 102.7, input ports 64.8
u_tx_packer        119.6      174.2      45.6%    hold 21.2, gain 7.8
u_replay           4,468.1    6,265.1    40.2%    clock 441.4, gain 407.4, hold 188.4
u_tx_framer        1,130.2    1,547.4    36.9%    gain 116.6, wire 83.2, output ports 47.3
u_csr              455.6      601.2      32.0%    gain 56.7, wire 30.5
u_rx_restore       1,108.2    1,462.2    31.9%    gain 136.6, output ports 45.2
u_tx_remap         1,905.6    2,465.9    29.4%    gain 136.5, hold 100.3, input ports 74.4
u_rx_unpacker      1,722.9    2,159.9    25.4%    gain 155.6, clock 35.7
u_ring_node        69.5       82.0       18.0%    gain 4.6
u_scheduler        461.8      534.9      15.8%    gain 23.5
no owner           1.1        226.5      n/a      clock root tree and branches
=================  =========  =========  =======  ==========================================

Each unit also grew by the sizing of its own cells, from +82.4 um2 in ``u_passthrough`` to
+576.2 um2 in ``u_replay``. The two reset synchronizers (3.1 um2 after) are left out of the
table.

4. Settings and the cells they add
==================================

The table below names the setting of ``flow/config.tcl`` behind each kind of added cell.

==========================================  ===============================  ========================
Setting                                     Command                          Cells (um2)
==========================================  ===============================  ========================
``buffer_gain`` 4.0 (Electrical repair)     repair_design, gain sizing       26,048 larger (+1,510.7)
``buffer_gain`` 4.0                         repair_design, gain buffers      6,211 (1,197.1)
``slew_margin``, ``cap_margin`` 20          repair_design, long nets         3,795 (571.1)
``port_buffer`` BUFx2                       buffer_ports                     3,344 (342.0)
``scan_enable_buffer``, ``_fanout`` 24      scan enable tree                 1,092 (106.1)
``repair_tns_percent`` 20 and the passes    repair_timing -setup             120 (13.3)
``cts_root_buffer`` BUFx16f, ``cts_*``      clock_tree_synthesis             2,620 (649.9)
none (the builder's default)                clock_tree_synthesis, dummies    1,308 (102.8)
none (the builder's default)                clock_tree_synthesis, delays     60 (19.2)
``macro_clock_*``                           macro branch                     50 (7.7)
``port_balance_band`` 20, ``port_delay_*``  port register balance            152 (15.5)
``hold_margin`` 5, ``hold_cells``           repair_timing -hold              4,562 (465.6)
==========================================  ===============================  ========================

The slew and capacitance margins act on the long nets. Of the 3,702 wire buffers, 1,266 sit on
967 nets of one load over 100 um (the crossings between the strips and channels) and 707 on 296
nets of 2 to 4 loads over 50 um. The flow sets no ``-max_wire_length``, and the tool's own
length limit added a single buffer (``max_length``, in the clock stage of runs C0 to C2). The
repair found 1,718 slew and 86 capacitance violations (``[INFO RSZ-0034]``,
``[INFO RSZ-0036]``), which it meets with the 20% margins.

5. Side runs
============

Run A kept the scan enable nets (``scan_en`` and the tree's ``scan_enable_l*``) from
``repair_design`` with ``set_dont_touch``. Run B did the same and set the early sizing ratio to
8 (``set_opt_config -set_early_sizing_cap_ratio 8``), which the repair reports as
``[INFO RSZ-0145] Early cell sizing will use capacitance ratio of value 8``. The table compares
them with the closure run after the placement stage, at SS on placement parasitics.

======================  ============  ============  ============
Figure                  Closure run   Run A         Run B
======================  ============  ============  ============
Cells                   109,238       108,145       107,086
Cell area               16,546.9 um2  16,078.6 um2  15,213.3 um2
Growth in area          28.8%         25.2%         18.4%
Gain buffers            6,215         5,129         4,059
Cells sized larger      25,920        25,921        15,227
Setup WNS               -173.3 ps     -167.0 ps     -217.5 ps
Setup TNS               -1.11 ns      -1.16 ns      -3.02 ns
Hold WNS (ideal)        +1.2 ps       +1.2 ps       +11.1 ps
======================  ============  ============  ============

Run A removes 1,093 cells and 468 um2 at the same setup. Run B removes another 865 um2, but
its placed setup is 50 ps worse than run A's and its violating sum 2.6 times larger, so the
gain sizing partly buys setup on this RTL.

Run C0 built the tree with the flow's settings on run A's placement. Run C1 also passed
``-dont_use_dummy_load`` to ``clock_tree_synthesis`` and named the 384 gated nets of at most
16 registers in ``set_cts_config -skip_nets``. The tree builder still built trees on those
nets (405 clock nets reported and 1,234 BUFx16f, as in C0), so C1 differs from C0 only in the
dummy loads. Run C2 is C1 with the 1,152 tree buffers below those 384 gates taken out right
after the tree was built, each gate then driving its registers. Run C4 is C2 with one BUFx8
leaf buffer for each of those gates, at the centre of its registers. The table compares the
clock stage of the runs, at SS and FF on placement parasitics with propagated clocks. The
clock slew rows were read at every register clock pin at SS in a separate session on the
stage's database.

===========================  ============  ============  ============  ============  ============
Figure                       Closure run   Run C0        Run C1        Run C2        Run C4
===========================  ============  ============  ============  ============  ============
Tree cells                   4,190         4,022         2,723         1,563         1,946
Tree area                    795.1 um2     776.3 um2     672.8 um2     302.4 um2     369.4 um2
Hold cells                   4,562         6,615         4,461         4,623         4,787
Hold cells at input ports    2,165         2,447         1,836         2,099         not read
Cells after the clock stage  118,346       119,127       115,667       114,619       115,164
Cell area                    17,862.7 um2  17,584.5 um2  17,259.2 um2  16,901.4 um2  16,987.0 um2
Growth in area               39.0%         36.9%         34.4%         31.6%         32.2%
Setup WNS                    -241.7 ps     -141.2 ps     -149.1 ps     -154.6 ps     -154.6 ps
Setup TNS                    -2.87 ns      -1.51 ns      -0.96 ns      -0.54 ns      -0.72 ns
Hold WNS                     -51.8 ps      -20.5 ps      -11.0 ps      -12.6 ps      -13.9 ps
Register clock slew at SS    not read      not read      92.6 ps       272.0 ps      92.6 ps
Register pins over 60 ps     not read      not read      2             2,625         2
===========================  ============  ============  ============  ============  ============

Without dummy loads the tree lost 1,293 cells and 99.6 um2, and setup and hold stayed as
close as the runs vary. The hold cells differ by 2,154 between C0 and C1, more than the dummy
loads can explain, and by 2,053 between C0 and the closure run on nearly the same placement,
so the hold count moves by about 2,000 cells from one tree to the next. One run of each does
not separate the dummy loads' share of it.

Without the small gates' trees the tree took 370 um2 less at the same setup, but an ICGx1
cannot drive its registers: 2,623 of the 2,688 register clock pins below those gates were
over the specification's 60 ps, up to 272.0 ps. With one BUFx4 leaf buffer for each gate (run
C3, otherwise as C4) 170 of them stayed over, up to 83.8 ps. With one BUFx8 (run C4) the worst
below those gates was 56.2 ps, the tree took 369.4 um2 against 776.3 um2 in C0, and setup
stayed as in C1 and C2. The two pins over 60 ps in C1 and C4 lie elsewhere in the tree.

6. Plan for the region table
============================

The floorplan rules of the architecture (section 7.3, rule 5) hold the growth after synthesis
to about 15%, which on 12,846 um2 is about 1,930 um2 against the 5,016 um2 seen. The table
gives, for each cause, the area seen and the area planned with the measure that holds it.

==========================  =========  =========  ==============================================
Cause                       Seen um2   Plan um2   Measure
==========================  =========  =========  ==============================================
Port buffers                342        342        At the pins, counted in the edge regions
Scan enable tree            580        111        Tree kept from repair_design (run A)
Clock tree                  795        369        One BUFx8 below a gate of 16 registers or
                                                  fewer in place of three BUFx16f, no dummy
                                                  loads (run C4)
Hold cells                  466        245        Hold budget at the ports (CR-9): input groups
                                                  early, so the 2,165 port cells go
Long-net buffers            584        584        Repeater and register sites of the crossing
                                                  plan, counted in their regions
Gain sizing and buffers     2,234      330        Wide selects, broadcasts and the reset
                                                  fan-out as registered copies per region, then
                                                  a higher early sizing ratio (run B) or none
Ties                        16         16         
Total                       5,016      1,997      15.5% of the scan netlist
==========================  =========  =========  ==============================================

The gain row holds what the other rows leave of the 5,016 um2. Every planned figure but the
gain row rests on a measured figure or on a count of the cells that the measure removes. The
gain row is a target. Run B alone leaves 1,360 um2 of gain sizing and buffers, which gives
about 24% in total, and its setup is worse. The 15% therefore holds only once the RTL
gives the wide fan-outs registered copies in each region, so that the gain rule has little
left to size, and a placed run must show it.

For each unit the region table is to carry three columns of area: the scan netlist, after
repair, the tree and hold repair with the plan's growth, and after the ECO's 7.7%. The unit
figures of section 3 give the growth seen. Units at the ports (``u_passthrough``,
``u_rx_writer``, ``u_tx_remap``) carry their port buffers and the hold cells that remain,
``u_replay`` one leaf buffer for each page table and descriptor gate, and every unit its share
of the crossing plan's repeaters.

7. Not checked
==============

Only the closure run's databases and the side runs' were read. Runs A and B stopped after the
placement stage and runs C0 to C4 after the clock stage, so none was routed. The plan's figures
for the hold cells and the gain sizing with registered copies are estimates from the counts
above, not measurements. ``set_cts_config -skip_nets`` did not keep the tree builder off the
small gated nets, so runs C2 to C4 changed the tree after the builder, and the builder's own
balance did not see the change. A stronger clock gate in place of the leaf buffer was not
tried. Run C3's and C4's leaf buffers carry a name of the side run, which the growth script
does not list, so their hold cells were counted by name alone. The hold budget at the ports was
not tried, and the hold count varies by about 2,000 cells between trees, so its planned figure
carries that spread. Clock slew was read on placement parasitics at the register clock pins of
runs C1 to C4 only, not at the tree's own pins. The region table's free areas come from the
closure floorplan's table as built. The regions of candidate A differ, so its own table must be
drawn again with these causes.
