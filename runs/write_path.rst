..
   ==========================================================================
   write_path.rst  Write path of banks 2 and 3 copied for channel 2
   ==========================================================================

=======================================================
Run record: a write path of their own for banks 2 and 3
=======================================================

1. Cause
========

In run F7 (commit ``843e840``) the write slot's low half (``slot_data[255:0]``) loaded the
issue entries of all four banks, those of banks 0 and 1 in channel 1 and those of banks 2
and 3 in channel 2. The issue entries stand in the upper half of both channels, next to the
macros' write pins, and global placement put 190 of the 256 slot registers in channel 1.
Each slot net then had pins at the top of both channels, and its shortest Steiner tree crosses
banks 1 and 2 near the north edge, where M6 is the only horizontal layer. After the tree these
nets held 5,950 um of the M6 guides over bank 1's low half, the largest share of the 2,042
tracks of overflow there (``runs/macro_straps.rst``, section 4).

Trial X5 gave banks 2 and 3 a registered copy of the slot's low half. The copies went to
channel 2, but the write register followed into channel 1, and its nets to the copies crossed
the row instead. A net whose loads stand in both channels crosses the row wherever its driver
stands, so the split has to come before every register of the write path.

2. Trials Y1 to Y3
==================

Trial Y1 gave banks 2 and 3 the whole write path of the low half from the packer on, a skid,
a write register and a slot of their own (``u_wskid_far``, ``u_wreg_far`` and ``u_slot_far``,
768 kit flops that synthesis keeps apart from the originals), each stage with a clock gate of
its own on the enable of the stage that it copies. The change is function-neutral. The bench
logs of the twelve runs at seed 1 equal the base commit's apart from the source path and
Verilator's timing lines. The bench, coverage and mutants groups of the sign-off passed on it,
with 2,503 of 2,516 lines and 912 of 938 branches covered and the same survivor as before. A
fault in the copy, the far write register loaded from the packer alone, fails 9 of the 12
runs, first ``peer 1: frame 0009 flit 0 byte 98 is 98, expected 51`` in ``workload`` at
cycle 3,216. Trial Y2 copied only the write register and the slot, so that the skid's
low half fed both write registers. Trial Y3 was Y1 with the 768 copies fenced for global
placement in the overlap's upper 21 um and the lower part of channel 2 (die x 110.16 to 164.16
um at y 100.0 to 120.96 um, and x 118.4 to 130.9 um up to y 160.0 um).

Each trial ran from synthesis in a clone of commit ``e1257d6`` with the change, at four
threads, the repair and clock stages at one, as ``make route-placed ROUTE_GATE=0 THREADS=4``.
The table gives the placed figures against run F7's, whose global placement ran at eight
threads.

====================================  ==========  ==========  ==========  ==========
Figure                                F7          Y1          Y2          Y3
====================================  ==========  ==========  ==========  ==========
Cell area after the scan swap (um2)   13,889.5    14,198.3    14,101.3    14,198.3
Utilization after the scan swap       56.8%       58.1%       57.7%       58.1%
Placed setup WNS at SS (ps)           -99.3       -64.3       -66.4       -98.6
Placed route overflow (tracks)        4,351       4,829       4,729       34,597
Over replay1_low                      1,700       1,180       2,008       6,776
Over replay0_low                      502         755         697         1,009
Over the frame buffer                 74          453         100         4,999
Overlap                               447         627         437         28
====================================  ==========  ==========  ==========  ==========

Y1 took 520 tracks off bank 1's low half, but the placement moved as a whole and the total
grew by 478 tracks. Global placement put the far skid in channel 1 (median x 41.5 um), the
far write register on both sides and the far slot in channel 2, so the crossing moved back
to the nets into the far write register, about 143 tracks over bank 1 in the placed
route. Y2 left bank 1 as it was. Y3's fence held the copies under the row, and the placement
around it failed as every fence of this arrangement has (``runs/crossing.rst``).

Y1 went on through the clock stage and global routing (``make global_route ROUTE_GATE=0
THREADS=4``). Its route after the tree ended 21,454 tracks over capacity against run F7's
7,008, with 3,591 over bank 1's low half, 3,067 over bank 0's and 4,249 over the frame buffer.
The clock stage's figures show why::

   Y1 global route, worst paths at SS
   -821.8     11   u_replay.wskid_valid_reg/QN -> u_replay.wreg_data[255]_reg/D
   -400.0     30   mac_tx_ready -> u_tx_framer.u_skid1_gate.u_gate_clone_35/ENA
   -386.7     11   u_tx_packer.phase[2]_reg/QN -> u_replay.wreg_data[247]_reg/D

The skid's valid flag now selected 512 multiplexers, half of them in channel 2, and the
packer's output, which is not a register, drove both write paths. Setup at the end of the
clock stage was -332.5 ps (-175.8 ps in run F7), slew repair there added 1,302 buffers
(776), the bounded legalization after hold repair failed and the unbounded one moved cells by
47,972 um in all (10,374 um in run F7), and the stage ended with 125,726 cells (121,163).

3. Trial Y4
===========

Trial Y4 was Y1 with a select copy for the far write register (``u_wskid_far_valid``), a kit
flop loaded with the skid flag's next state, so that ``wskid_valid`` stays in channel 1. The
bench, coverage and mutants groups passed on it with the figures of Y1, and its bench logs
equal the base commit's. It ran as Y1 did, to global routing after the tree.

============================================  ====================  ====================
Figure                                        F7, ``843e840``       Y4
============================================  ====================  ====================
Cell area after the scan swap (um2)           13,889.5              14,248.7
Placed setup WNS at SS                        -99.3 ps              -4.7 ps
Placed route overflow                         4,351 tracks          6,082 tracks
Over replay1_low, placed                      1,700 tracks          1,466 tracks
Over replay0_high, placed                     484 tracks            1,184 tracks
Hold misses before hold repair                2,129 endpoints       4,224 endpoints
Hold buffers in the clock stage               2,889                 5,679
Cells after the clock stage                   121,163               127,491
Setup WNS after the clock stage               -175.8 ps             -342.2 ps
Global route overflow after the tree          7,008 tracks          77,021 tracks
============================================  ====================  ====================

Placed setup at SS came within 5 ps of the period for the first time, on ``mac_tx_ready`` into
the framer. The crossing over bank 1 moved once more, now to the packer's output into the far
skid, which global placement put in channel 2. The copies' own clock gates put the far
registers on branches of their own, and the hold misses before repair doubled, the worst of
them into the issue entries of bank 2 at -140.2 ps. Hold repair added
5,679 buffers in the full channels, legalization within 30 by 6 um failed and the cells moved
111,492 um in all. Over the frame buffer and the north-east corner the route after the tree
ended 10,230 and 4,016 tracks over.

4. Result
=========

No trial was kept, and the RTL is unchanged. Every split of the write path tried moves the
crossing of the north row to the stage before it. The packer stands at the mouth of channel 1,
so the first net with loads in both channels is its own output, and no placement of the
copies alone keeps the east-west wiring under the row. A registered split below the row, in
the gap between banks 1 and 2, needs the copies held there, and every fence of this
arrangement has moved the rest of the placement (Y3 and ``runs/crossing.rst``). The extra
clock gates of the copies also cost hold buffers in the channels, which grow the route after
the tree more than the crossing saved.

5. Not done
===========

No trial went past global routing, and none was compared with run F7 at eight threads. The
flop copies were not tried with the clock gates of the originals, which would keep the
copies on the same branches and spare the hold repair. The packer was not moved toward the
gap.
