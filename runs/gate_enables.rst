..
   ==========================================================================
   gate_enables.rst  Runs AF1 to AI2, gate enables and port buffers
   ==========================================================================

=====================================================================
Run record: runs AF1 to AI2, gate enables, port buffers and synthesis
=====================================================================

1. Purpose
==========

Run AD1 of the present RTL lays out worse than run L1 of the RTL before review items DR-37 to
DR-49 (``runs/signoff_passes.rst``). Its global route after the tree ends 7,519 tracks over
capacity against 6,674, setup at SS reads -208.6 ps on 318 endpoints against -134.2 ps on
208, and utilization after the scan swap is 58.1% against 56.8%. Trial AE1 found the causes
(``runs/port_buffers.rst``). This record lays out the mends of those causes. Each run started
from an empty build with an empty HOME unless the table says otherwise.

2. Changes
==========

The table below lists the changes tried and where each one stands.

=====================================  ==========================================  ============
Change                                 Cause it mends                              Kept
=====================================  ==========================================  ============
Port buffers past the macros           ``pt_in`` nets along bank 0 and 1 on M6     yes
Delay cells only on nets to 40 um      HB1xp67 cells driving 53 to 56 fF           yes
Replay write skid and slot enables     ``peer_active`` and ``i_bank`` into gates   yes
Restore skid enable on the offer       ``cxl_s2m_ready`` into the skid gate        yes
Remap skid enable on ``port_take``     ``main_peer`` into the skid gate            no
No ABC fanout buffering                6,237 BUFx2 cells, 457 um2 of area          no
Unclocked gate joined to the tree      a clone left off the tree in AF1            yes
Repair on global-route parasitics      weak cells on detoured nets at GR           yes
=====================================  ==========================================  ============

The skid and slot entries load on every beat that they may take. A skid entry's data counts
only while its valid bit is set, and no beat is taken while it is set, so the data flops may
load whenever a beat is taken. The slot loads whenever the write register holds a beat and the
slot is free to move (``wreg_valid && !slot_busy``). The slot stays empty unless the beat is
accepted, since ``!slot_busy`` holds exactly when the slot is empty or moves on. The valid
logic is unchanged. The sign-off's bench group passed 16 of 16 items on the RTL of commit
``697349f``, which also held the remap skid change, and its design, coverage and mutant groups
passed there (99.4% of lines, 97.4% of branches, 30 of 30 mutants and 19 of 20 control
mutants). On the RTL of commit ``3f7e417``, which takes the remap change back out, the same
four groups passed again with the same figures, and the bench's throughputs stayed at 997 and
999 beats per 1,000 cycles.

3. Runs
=======

The table below names each run, its tree and how far it went. Every run used eight threads
up to global route, apart from trials AI1 and AI2, whose global route stage ran on four. Run
AG1 was started as ``make signoff`` with ``ROUTE_THREADS=12``. The others ran stage targets.

=====  ===========================================================  ============================
Run    Tree                                                         Reached
=====  ===========================================================  ============================
AF1    port buffers, delay cells, no ABC buffering, three skids     clock stage, failed
AF2    port buffers, delay cells, three skids                       global route
AG1    AF1 and the slot enable (commit ``697349f``)                 detailed route, stopped
AH1    AG1 with ABC buffering again                                 clock stage, stopped
AH2    AH1 with timing-driven global placement                      global placement, stopped
AH3    AH1 without the remap skid enable (commit ``3f7e417``)       final layout, section 5
AI1    AH3's stages to the tree, repair at global route             global route, stopped
AI2    AI1 with the incremental route's settings                    section 6
=====  ===========================================================  ============================

The figures by stage are given in the table below, against run AD1's build.

================================  ===============  ===============  ===============  ===============
Figure                            AD1              AF2              AG1              AH3
================================  ===============  ===============  ===============  ===============
Area after the scan swap          14,216.7 um2     14,221.5 um2     13,753.5 um2     14,218.8 um2
Utilization after the scan swap   58.1%            58.2%            56.3%            58.2%
Placed setup WNS, TNS             -123.5, -5,182   -590.0, -2,745   -172.4, -982     -28.4, -1,963
Input buffers made delay cells    1,061            806              811              779
Hold buffers of the clock stage   2,574            519              1,422            712
Setup after the hold repair       -221.5, -9,081   -572.8, -8,678   -615.6, -70,671  -423.6, -2,717
Clock stage setup WNS, TNS        -128.5, -1,896   -528.3, -4,987   -186.2, -17,456  -82.0, -1,075
Clock stage hold WNS              -18.6            -24.1            -61.9            -10.5
Route overflow after the tree     7,519 tracks     4,963 tracks     36,814 tracks    6,007 tracks
Setup at global route, WNS, TNS   -225.9, -30,503  -557.7, -31,655  -488.5, -66,616  -435.4, -40,826
Hold at global route              -77.6            -68.2            -177.7           -65.6
================================  ===============  ===============  ===============  ===============

Setup figures are in ps at SS. TNS is rounded to the ps.

4. Causes found
===============

Synthesis without ABC's fanout buffers (runs AF1 and AG1) takes 457 um2 and 1.9 points of
utilization off the netlist, which then meets run L1's 56.8%. But run AG1's global route after
the tree ended 36,814 tracks over capacity, 10,070 of them vertical over replay bank 0's low
macro and 10,391 horizontal over the frame buffer, with setup at -488.5 ps. The placement
itself read well (-172.4 ps, TNS -982 ps), so the cost appeared only at routing. The cause in
the placement was not traced. Synthesis buffers fanout again since commit ``9606076``. Limits
on ABC's buffer fanout of 16, 24 and 40 were synthesized only. They take 167, 240 and 282 um2
off, short of the 327 um2 needed, and were not laid out.

The remap skid enable on ``port_take`` alone gave ``port_take`` the skid gate's clones as loads.
In runs AF2 and AH1 placement then pulled the flit flags ``m2s_flit`` east towards the
scheduler, away from their logic at the west ports, and the path from ``cxl_m2s_valid`` or
``cxl_m2s_peer`` read -379.6 and -427.1 ps placed. Run AH3, the same tree as AH1 without this
change, placed at -28.4 ps. The remap skid gate takes its enable from the take decision again
since commit ``3f7e417``.

In runs AF1 and AF2 the restore's ``h_ok`` register also read -877.9 and -590.0 ps placed. A
gate of its tag check stood about 130 um from the rest of the check, near the other operand's
registers. Runs AG1, AH1 and AH3 do not show it. The cause was not traced.

In run AF1 the tree builder left the clock pin of one gate clone
(``u_replay.g_issue[1].u_issue_low_gate.u_gate_clone_17``) on no net, and the scan stitch then
stopped the clock stage. The clone stood at the place of another clone of its gate. The clock
stage now joins such a gate to the tree net of the nearest clocked gate. Run AF1's clock stage,
run again with the join, stitched its 16 chains. In runs AG1 and AH3 no gate was left
unclocked.

The delay cells on input buffers now stop at nets of 40 um. In run AH3, 779 input buffers
became delay cells against 1,061 in run AD1, and the clock stage needed 712 hold buffers
against 2,574.

5. Run AH3
==========

Run AH3 is an empty build of commit ``3f7e417``'s flow and RTL. It ran the first command below
to global route, then the second with the same settings. Its frozen sign-off was started after
the GDS stages and stopped, so that the cores went to trial AI2's route.

.. code-block:: text

   make build/ctb/9_grt.odb THREADS=8 ROUTE_GATE=0
   make gds ROUTE_GATE=0 ROUTE_THREADS=10 THREADS=8

Its global route after the tree ends 6,007 tracks over capacity (M6 2,107, M4 1,377, M2 901),
below run L1's 6,674. The overflow lies over the frame buffer (1,924), in the south-west corner
(1,196), in the north-east corner (697), over replay bank 1's low macro (524) and in channel 1
(425). The ``pt_in`` share over bank 0 is gone (311 tracks over its low macro).

The detailed route took 1 h 25 min on ten threads, with a peak of 23.0 GB. Its six passes left
the violations below, against run AD1's.

.. code-block:: text

   AH3  121,372  66,183  66,000  35,159  28,387  25,499  (6,543 shorts)
   AD1  118,719  64,304  63,767  32,079  26,001  23,224  (6,167 shorts)

The flow's own report of the final layout, on extracted parasitics, reads as below.

.. code-block:: text

   Setup WNS (ps)          -460.5
   Setup TNS (ps)        -19401.0
   Hold WNS (ps)            -66.2
   Cells                   209078
    -460.5  15   5  u_rx_unpacker.r1_bank_reg/QN -> u_rx_unpacker.c_data[110]_reg/D
    -136.1  20  16  u_tx_framer.read_hold_reg/QN -> u_replay.i_row_low[4]_reg/D
    -131.9  24  16  u_scheduler.g_peer[0].session[6]_reg/QN -> u_scheduler.g_peer[0].init_wait[14]_reg/D

The worst family is the unpacker's ``r1_bank`` into ``c_data``. On its path a NAND2xp33 drives
29.9 fF with 1,102 ps of slew at global route, on a net that the global route detoured around
the overflow over the frame buffer. The same path read -82.0 ps on placement parasitics after
the tree. No repair ran on global-route parasitics, since the setting ``route_repair`` was off
after an earlier layout where it had not ended. Apart from this family the worst setup is
-136.1 ps, against run AD1's -208.6 ps at sign-off.

6. Trials AI1 and AI2
=====================

Trial AI1 took run AH3's stages up to the clock tree unchanged and ran the global route stage
with ``route_repair`` set, on four threads. The electrical repair on global-route parasitics
took 16 minutes, resized 143 cells and inserted 940 buffers on 526 nets (608 slew and 7
capacitance violations found). Setup at SS went from -435.4 to -223.5 ps, and the setup repair
took it on to -77.5 ps with 50 endpoints failing. The hold repair then took hold from -65.6 to
-12.0 ps. The incremental global route at the end had not ended after 20 minutes. The command
``global_route -end_incremental`` falls back to 50 congestion iterations and allows no
congestion unless told otherwise, where the stage's own route takes 5 iterations and, with the
route gate off, allows congestion. AI1 was stopped.

Trial AI2 ran the same with the incremental route given the stage's iterations and gate, which
is commit ``02c70de``'s flow apart from one word of a comment.

Trial AI2 ran the stage to its end. The repairs went as in trial AI1, and the incremental
route then ended within about five minutes. The legalization after the repairs moved cells by
up to 73.7 um and raised the wire length by 3%. The stage's figures are below, against run
AH3's at the same stage.

==================================  ==================  ==================
Figure                              AH3                 AI2
==================================  ==================  ==================
Setup WNS and TNS at SS             -435.4, -40,826 ps  -249.1, -8,681 ps
Hold WNS                            -65.6 ps            -13.6 ps
Cells                               124,567             126,780
Cell area                           17,790.9 um2        18,093.6 um2
Route overflow after the tree       6,007 tracks        6,007 tracks
==================================  ==================  ==================

The overflow figure is that of the stage's first global route, before the repairs. The
incremental route wrote no congestion report, so the overflow after the repairs was not read.

The worst family is now the remap's input ``cxl_m2s_data`` into ``main_word`` (19 endpoints).
On its path the hold repair at global route put an HB4xp67 in front of the port's HB1xp67,
101.6 ps and 92.7 ps, after a 400 ps input delay, and an OAI221xp5 behind them drives 10.5 fF
with 388.7 ps of slew. The setup repair before it had left -77.5 ps, so the hold repair and the
legalization after it cost the rest. The unpacker's ``r1_bank`` family reads -80.4 ps. A setup
repair after the hold repair, or a hold repair that keeps the input paths' setup, was not
tried.

AI2's detailed route was started on fourteen threads and stopped in its first pass after 12
minutes, so that the cores went to the sign-off's function groups on the RTL of commit
``3f7e417``.

7. Not done and unchecked
=========================

No run of this record used ``make signoff`` to its end, and no sign-off was made of runs AH3 or
AI2. Run AG1 was stopped in its detailed route, and run AH1 in its clock stage. Run AH2 was
stopped in global placement when run AH1 showed the remap outlier. The placement outliers of
runs AF1 and AF2 at the restore's ``h_ok`` were not traced, and whether they recur is not known
beyond the builds here. The ECO chain, the views and the project's checks of the final layout
were not run for these layouts. Only one thread count was run for each build. The power cost of
the skid and slot data flops loading on every beat was not measured. Trial AI2's global route
stage took 59 minutes on four threads against about 7 minutes without the repair, so an empty
``make signoff`` of commit ``02c70de`` is estimated at about seven hours.
