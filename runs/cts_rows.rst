..
   ==========================================================================
   cts_rows.rst  Clock tree on the staggered macro rows
   ==========================================================================

==============================================
Run record: clock tree on the staggered rows
==============================================

1. Runs
=======

The clock stage (``flow/8_cts.tcl``) was tuned on the column arrangement. Every run below
ran it on one placed database of the staggered rows, candidate A's build at the 52% outline
(an earlier RTL without the changes merged in commit ``67de57f``, 107,978 cells and
15,872.6 um2 after placement, placed setup -63.4 ps at SS), because the placed database of the current RTL was not available in
time. Each run copied that build's ``7_place.odb`` and ran the stage alone, OpenROAD at 4
threads::

   CTB_BUILD=$RUN CTB_SDC=flow/constraints/ctb_func.sdc CTB_SCAN_STITCH=flow/scan_stitch.tcl \
     openroad -threads 4 -no_init -exit flow/8_cts.tcl

The tree figures were read from each run's ``8_cts_tree.odb`` in a separate session at SS and
FF on placement parasitics with propagated clocks: the rising clock arrival at all 21,120
``clk`` registers (midway between early and late, as the sign-off's mean counts it), the
arrival at the 20 macro clock pins, the 4,116 port registers, and the slew at every pin of
both trees, the worst of the two corners. The clock slew check (``scripts/clock_slew_check``)
ran on the base run's stage database and on T6's tree database, with a SPEF written by
``estimate_parasitics -placement -spef_file`` in place of an extracted one.

The runs are listed below. Base is the stage of commit ``8829675``, and each trial changes the
stage as its line says. The base run, T5 and T6 ran the whole stage. T1 to T3 were stopped in
their repair once their trees had been read, T8 stopped after the tree by design, and T4, which
was T5 without the tree balance, was stopped there and is left out.

====  =========================================================================================
Run   Change to the clock stage
====  =========================================================================================
Base  None: builder's trees below the 408 clock gates, dummy loads, port trim, BUFx4 macro
      leaves
T1    Gates of more than 64 registers cloned into halves of at most 64 (186 clones), one BUFx8
      leaf below every gate of at most 16 registers, no dummy loads
T2    Every gate of more than 16 registers cloned into halves of at most 16 (613 clones), one
      BUFx8 leaf below every gate, no dummy loads
T3    T2 with groups of at most 16 registers within 20 um (792 clones), ``ring_clk`` head buffer
T5    T3, a gate more than 10 um from its leaf moved to it, ``repair_clock_nets`` at 60 um,
      delay chains trimmed one buffer at a time (at most 16)
T6    T3, a gate more than 10 um from its leaf after legalization sized to ICGx4, delay chains
      trimmed in rounds, BUFx8 macro leaves
T8    T6 with the builder's gate clusters at most 20 um across in place of 40 um, stopped after
      the tree (``CTB_TREE_ONLY``)
====  =========================================================================================

The table gives the tree of each run from its ``8_cts_tree.odb``. Port registers are the 4,116
registers on ``cxl``, ``mac`` and ``pt`` paths. Slew is the worst of SS and FF at every pin of
the trees. Tree cells are the builder's buffers, its delay buffers, the macro branch, the port
delay buffers, the gate clones, the gate leaf buffers and the ``ring_clk`` head.

=====  ============  ============  ================  =============  ==============  ===============
Run    Mean SS, FF   5th, 95th     Port registers    Pins over      Gate lead at    Tree cells,
       (ps)          pct SS (ps)   at SS (ps)        60 ps, worst   SS (ps)         um2
=====  ============  ============  ================  =============  ==============  ===============
Base   465.3, 289.8  -35.8, +41.7  -20.8 to +31.7    190, 161.9     16 to 227       4,075, 800.7
T1     441.2, 275.7  -34.7, +38.4  -22.2 to +83.9    270, 175.5     46 to 177       2,964, 757.0
T2     421.4, 262.5  -33.1, +33.3  -26.8 to +93.5    610, 233.1     30 to 136       2,560, 521.2
T3     400.7, 249.6  -26.6, +50.6  -18.7 to +109.8   533, 190.4     -12 to 105      3,003, 622.7
T5     412.5, 255.0  -28.2, +50.7  -20.6 to +110.9   501, 190.4     4 to 104        2,994, 618.3
T6     390.0, 244.6  -21.2, +26.6  -20.8 to +65.7    185, 171.0     24 to 97        2,958, 622.2
T8     389.9, 243.8  -27.6, +31.2  -20.3 to +74.7    186, 171.0     21 to 110       2,979, 626.8
=====  ============  ============  ================  =============  ==============  ===============

T5's tree cells leave out the 27 repeaters that ``repair_clock_nets`` added. The clock slew check
on the base run's stage database read 221 pins over 60 ps at SS (worst 161.9 ps), 108 at TT and
95 at FF, in both modes. On T6's tree database it read 185 at SS (worst 171.0 ps), 87 at TT and
71 at FF. T8 gave the same slew and a wider spread than T6, and the flow keeps the clusters of
40 um.

2. Cause
========

The register arrivals of the base run average 465.3 ps at SS. A register clocked through one
of the 20 large clock gates passes about four levels to the gate, the gate, and then the
builder's tree below the gate, three more levels spread over a corner or a channel (the
framer's output gate drives 512 registers spread from the south edge to the north edge between
x 206 and 266 um). The builder matches the register tree to that depth with chains of delay
buffers, seven BUFx16f (about 150 ps) in front of the register tree's root alone, so every
register pays for the deepest gate. A trace of a pass-through register's clock path reads::

   delaybuf_87_clk .. delaybuf_93_clk  BUFx16f  in  74.6 out 221.2
   clkbuf_0_clk_regs                   BUFx16f  in 241.8 out 265.5
   clkbuf_leaf_544_clk_regs            BUFx8    in 442.9 out 484.5

The same gate trees lead their gate's clock pin 78 to 227 ps ahead of the mean, which the
enable paths lose (review item CR-11), and their upper nets span tens of micrometres, which
left 221 clock-tree pins over 60 ps at SS. The other pins over the limit were the root of
``ring_clk``, which the builder put in a replay channel about 90 um from the pin, so the
pin's own driver sees that wire (161.9 ps), and the clock pins of replay banks 0 and 1 of the
low half, whose BUFx4 leaf buffers were legalized about 50 um below the full channel top
(154.9 ps).

3. Fix
======

The stage now builds the tree in five steps after the builder, and every gate becomes a sink
of the tree like a leaf buffer.

* Clock gates are cloned before the builder runs. The registers of each gate are halved along
  the longer side of their box until every group holds at most 16 registers within 20 um, and
  each group gets a gate of its own at its centre with the same enable and test enable. The
  408 gates became 1,196 (69 gates cloned into 792 more). The 20 um bound is needed because
  the registers of one gate stand on both sides of a macro row: without it (run T2) a group of
  16 spanned 78 um across the low row.
* The builder's tree below each gate (two or three BUFx16f, 3,483 cells in all) is replaced by
  one BUFx8 leaf buffer at the centre of the gate's registers, and the builder adds no dummy
  loads.
* A gate that legalization left more than 10 um from its leaf buffer takes ICGx4 in place of
  ICGx1 (277 gates in T6). In the full channel tops the gate and its leaf were legalized up to 64 um
  apart, and an ICGx1 drove that wire at up to 190 ps of slew (runs T3 and T5). Moving such a
  gate to its leaf before the final legalization did not serve (T5, six gates moved), because
  the legalizer then moved it again.
* The builder's delay chains are trimmed in rounds. The builder matched the gate tree and the
  register tree before the gates' trees were replaced, so chains then held their registers up
  to 40 ps late. In each round every chain whose registers are later than the mean by more
  than 10 ps at SS and FF loses one buffer, latest first and with no two chains above the same
  registers. Three rounds took out 39 of the builder's 117 delay buffers. T5 took one buffer a
  round and stopped at its limit of 16 with chains still 25 ps late.
* ``ring_clk`` gets a BUFx12f head buffer beside its pin, and the macro branch's leaf buffers
  are BUFx8 in place of BUFx4.

T5 also tried ``repair_clock_nets -max_wire_length 60`` after these changes. It put a BUFx4f
into the trunk between the pin and the root, which moved every register 17 ps later, and it
was dropped.

4. Results
==========

The table compares the whole stage of the base run with T5 and T6, at SS for setup and the
worse of SS and FF for hold, on placement parasitics. The placed database held 107,978 cells
of 15,872.6 um2.

============================  ====================  ====================  ====================
Figure                        Base                  T5                    T6
============================  ====================  ====================  ====================
Setup WNS, tree built         -294.6 ps             -490.8 ps             -475.8 ps
Setup WNS, first repair       -132.0 ps             -98.7 ps              -96.8 ps
Hold endpoints before repair  5,010                 4,303                 4,424
Setup, hold after hold        -334.2, -58.1 ps      -355.2, -55.5 ps      -360.7, -29.2 ps
Setup WNS, last repair        -117.7 ps             -86.4 ps              -95.5 ps
Setup WNS, TNS, end           -503.9 ps, -57.6 ns   -544.5 ps, -33.0 ns   -395.3 ps, -26.7 ns
Hold WNS, end                 -53.5 ps              -57.6 ps              -23.8 ps
Cells after the stage         118,816               116,794               116,647
Cell area after the stage     17,486.8 um2          17,207.2 um2          17,193.7 um2
Growth over placement         1,614.2 um2, 10.2%    1,334.6 um2, 8.4%     1,321.1 um2, 8.3%
Hold cells                    6,070, 619.3 um2      4,720, 481.7 um2      4,625, 472.0 um2
Least gate enable slack       -61.7 ps              -61.4 ps              -53.9 ps
============================  ====================  ====================  ====================

The repair's own last line and the stage's final report differ. In every run the final report,
after the last legalization, reads its worst path through an xp33 cell that drives 23 to 27 fF
at 858 to 972 ps of slew, which the repair had left near -100 ps: a NAND2xp33 and an
OAI21xp33 from ``u_tx_packer.phase[2]_reg`` into ``u_replay.wreg_data`` in the base run and T5,
and an OAI21xp33 into ``u_tx_framer.o_data[241]_reg`` in T6. Those paths do not pass the clock
tree, and they were not traced further.

The tree took 178.5 um2 and 1,117 cells less than the base (622.2 against 800.7 um2), although
it holds 792 more gates, because 3,483 of the builder's BUFx16f and all 1,273 dummy loads went.

5. What failed and what was not checked
=======================================

Every run used candidate A's placed database of an earlier RTL, without the changes merged in
commit ``67de57f``, because the placed database of the current RTL was not available in time.
The figures therefore give the tree on the staggered rows, not on the final netlist. No global
route, detailed route or sign-off ran on these trees, and every figure rests on placement
parasitics. The stage ran at 4 threads here, where ``make cts`` runs it at ``REPAIR_THREADS``
(1), so a rerun through make will not repeat these figures exactly.

Three targets are missed on T6's tree database.

* Slew. 185 pins are over 60 ps at SS (worst 171.0 ps). 133 of them are clock pins, mostly of
  gate clones that legalization put up to about 60 um from both the builder's leaf that feeds
  them and their own leaf buffer, in the full north end of channel 1 (replay write slots) and
  along the framer's registers at the east edge (108 ps at
  ``u_tx_framer.u_output_gate.u_gate_clone_43``).
  30 are inputs of register-tree leaf buffers (up to 120 ps). The worst pin is
  ``u_ring_reset_sync.stage_first_reg``, a ``ring_clk`` register at the south edge that the
  builder joined to a cluster of ring node registers about 145 um away.
* Insertion. 390.0 ps against 350 ps, held up by the delay chains that match the two trees to
  each other (section 3). A trim that takes one buffer from both trees at once, while neither
  becomes the late one, was not written.
* Port registers. The framer's output registers behind the same displaced clone are 65.7 ps
  after the mean at SS on the tree database (16 registers beyond 50 ps), although the stage's
  balance left every group within -19.7 and +45.0 ps before its last legalization.

The per-macro lead is not even. The branch's mean lead is 62.4 ps at SS and 52.4 ps at FF, but
the least for one macro pin is 18.1 ps at SS and 20.6 ps at FF, because the leaf buffers of the
low row's west pair stand about 50 um below their pins in the full channel top. The macros'
hold on the paths into those two macros was not checked separately.

Cloning moved the enable's wire from the clock tree to the data side (review item CR-11). The
enable of ``u_replay.u_wreg_gate`` (519 registers) reaches more than 30 clones, in T5 through a
chain of 20 BUFx2 cells from electrical repair, and before the stage's setup repair it misses
setup by 475.8 ps in T6, against 266.7 ps for the one gate of the base run. After the stage
the least enable slack is -53.9 ps (at a clone of ``u_tx_framer.u_skid1_gate``), against
-61.7 ps in the base run, on placement parasitics. Registering the enables one cycle earlier
in the RTL, the other answer to CR-11, was not tried, since the RTL is outside this work.

The scan shift check did not run on these netlists. The stage stitched the 16 chains again in
leaf order (1,408 registers on each ``clk`` chain, 109 on ``ring_clk``), where the gates' leaf
buffers now form leaf clusters of their own.


After the repairs, T6's final database reads a mean of 388.2 ps at SS, port registers from
-22.1 to +67.4 ps at SS, and 209 tree pins over 60 ps (worst of SS and FF, 168.3 ps), so
the repairs and their legalization did not change the tree's figures much.
