..
   ==========================================================================
   issue_stage.rst  Synthesis of the RTL changes for the macro rows
   ==========================================================================

=====================================================
Run record: synthesis of the RTL changes for the rows
=====================================================

1. Cause
========

The staggered rows put each half of all four replay banks in one macro row, 80 to 190 um from
the replay control, and the placed and routed closure design had three long paths and one
fan-out that the RTL must remove (design review, DR-26 to DR-29). The changes are an issue
entry per bank at each row in front of the replay write, a two-cycle descriptor lookup into
``send_left``, a retry timer whose reload is applied one cycle late, and a registered copy of
the core reset for each unit. This record gives what they cost at synthesis and why the
write queue was cut to one slot.

2. Runs
=======

Each run is the flow's synthesis and floorplan stages at ``PEERS`` = 2, on three threads.
The floorplan stage counts the cells and the area after the scan swap::

   make synth floorplan CTB_BUILD=/var/cache/ctb/rtl/build/ctb THREADS=3

The first issue stage kept the four 512-bit bank slots of the write queue in front of the
issue entries (commit ``2af1805``). The entries already hold a beat for every bank, so the
bank slots only repeated that storage, and commit ``b811a17`` keeps one slot. The closure
netlist (commit ``302809b``, with the RTL of this branch's base) is the reference.

3. Results
==========

The table below gives the standard cells without the 16 macros. Flops are DFFHQNx1 before the
scan swap.

======================== ========== ========= ============ ============== ==============
Netlist                  Cells      Flops     Clock gates  Area um2,      Area um2,
                                                           before swap    after swap
======================== ========== ========= ============ ============== ==============
Closure, ``302809b``     94,678     21,229    404          10,792.3       12,846.4
Four slots, ``2af1805``  99,365     23,437    412          11,549.8       13,764.9
One slot, ``b811a17``    96,126     21,870    409          11,019.5       13,120.4
======================== ========== ========= ============ ============== ==============

With one slot the changes add 641 flops and 274.0 um2 (2.1%) after the swap. By the RTL, the
issue entries hold 2,132 bits (2,048 of data, 64 of rows, 12 write enables in three copies and
8 peer bits), the lookup 22, the timer 36 and the reset copies 9, and one slot in place of
four saves 1,567. The replay unit grows from 30,573 to 31,844 cells
and from 4,469.7 to 4,736.2 um2.

The bench passes all twelve runs at seed 1 on both versions. The table below gives the
figures that the changes move.

============================== ========== ============ ==========
Figure                         Closure    Four slots   One slot
============================== ========== ============ ==========
``tx_beats_per_kcycle``        996        998          997
``timeout_replay_cycles``      604        605          605
``nak_replay_cycles``          16         17           17
============================== ========== ============ ==========

The replay timings move by one cycle because a frame start waits two cycles for its descriptor
lookup. With the timer change alone they stay at 604 and 16.

4. Failed or not checked
========================

The four-state reset simulation (``scripts/x_check``) was run on the synthesized netlist of
``b811a17``. It failed with 15 core control output bits unknown in its first sample (cycle 23),
because a register is now cleared on the fourth ``clk`` edge with ``rst_n`` low and the check
sampled from the third. Its core start now counts the reset copy's edge, and with it the check
passes with no unknown output. The receive latency probe (``scripts/latency_probe``) stopped in
its Verilator build, because it wrote models only for the kit's clock gates and
``ctb_copy_register`` instantiates DFFHQNx1_ASAP7_75t_L. It now writes a model of every such
flop too, and with it the probe passes at 6 cycles in every start segment and flit mode. The
floorplan stage's region rules name the reset copies by their units. No
placement or timing was run on these netlists, and ``make ci`` was not run, since its flow
runs through placement on the floorplan that the staggered rows replace.

5. Read stage on the transmit read path
=======================================

On the staggered rows, with the placement estimate's wire capacitance scaled by 1.26 to match
extraction, placed setup at SS was -314 ps after repair on the transmit output path, and
-559.8 ps before repair. The worst path ran from ``u_replay.out_kind[1]`` through select
buffers across the die and ten wire buffers to ``u_tx_framer.o_data[500]``. The read data of
the north row and the beat's kind and first-beat flag, which select the header into 512
multiplexer bits, crossed about 200 um to the framer in the cycle of the macro read (design
review, DR-30).

A read stage in the replay unit (``read_stage_*``) now registers the bank multiplexer's output
and the beat's fields, so that the data and the select each get a cycle for the wire. A beat
reaches the framer two cycles after its read, so the framer has a third skid entry, and its
registered hold counts the beats presented in the current and the previous cycle. The stage
holds every frame one cycle longer before its acknowledgment is processed, which costs 1 ns of
the round trip covered (1,072.5 ns for two peers, 866.9 ns for four). Under the region rules of the
floorplan stage, which this change leaves as they are, the stage's registers and the bank
multiplexer that feeds them fall to the south-west corner with the rest of ``u_replay``.

The synthesis was run with the same command as the runs above, on three threads::

   make synth floorplan scan_swap CTB_BUILD=/var/cache/ctb/rtl2/build/ctb THREADS=3

The table below compares it with the RTL before the stage (commit ``13e8fab``, the same RTL as
``b811a17``). Cells are counted on the scan-swapped database without taps and macros.

======================== ========== ========= ============ ============== ==============
Netlist                  Cells      Flops     Clock gates  Area um2,      Area um2,
                                                           before swap    after swap
======================== ========== ========= ============ ============== ==============
Before, ``13e8fab``      96,126     21,870    409          11,019.5       13,120.4
Read stage, ``dae302b``  99,182     22,967    410          11,444.2       13,625.0
======================== ========== ========= ============ ============== ==============

The stage adds 1,097 flops and 504.6 um2 (3.8%) after the swap. By the RTL it adds 1,110 bits,
557 in the read stage (512 of data, the valid and 44 bits of fields), 552 in the third skid
entry and one for the hold, and synthesis keeps 1,097 of them.

The bench passes all twelve runs at seed 1 on both commits. The table below gives the figures
that the stage moves, or that must stay.

================================== ========== ============
Figure                             Before     Read stage
================================== ========== ============
``tx_beats_per_kcycle``            997        997
``timeout_replay_cycles``          605        605
``nak_replay_cycles``              17         18
``response_latency_cycles``        222        223
``long_rtt_tx_beats_per_kcycle``   709        710
================================== ========== ============

The timeout replay stays at ``RETRY_TIMEOUT`` + 5 cycles, so the bench's expected count is
unchanged. The retry timer runs from the lost frame's take, and its first transmission and its
replay each pass the stage once. The NAK replay and the response latency each take one cycle
more, because each includes one pass of a frame from its read to ``mac_tx`` after the event
that it is measured from.

The function groups of the sign-off were run on ``dae302b`` on three cores::

   taskset -c 0-2 signoff run signoff/ctb.toml --only bench,coverage,mutants \
       --out /var/cache/ctb/rtl2/signoff

They pass with 99.5% of lines and 97.2% of branches covered and 30 of 30 and 19 of 20 mutants
caught. Branch coverage was 97.3% before the stage. The one branch lost is a padding beat of
the packer that waits for the replay write, which only ``protocol`` reached and which the
stage's change of timing moves out of that run (verification plan, Fault cases).

The four-state reset simulation (``scripts/x_check``) passes on the synthesized netlist of
``dae302b`` with no control output unknown. Not checked: placement and timing of the new
netlist and ``make ci``. The region rule that places ``read_stage_*`` between the rows and the framer is
not written.
