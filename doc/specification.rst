===========================
Duboisia-CTB specification
===========================

.. sectnum::
   :depth: 3

Design
======

Duboisia-CTB (top module ``ctb``) is the CXL.mem-over-Ethernet tunnel bridge of the
memory-expansion chip. It carries CXL.mem flits between the CXL link layer on its west edge
and a 400GbE MAC client on its east edge. The chip holds four bridges, one for each 400GbE
port, and each bridge serves up to four remote memory peers.

On transmit, M2S requests take a local tag from a free list, and their flits are packed into
Ethernet frames behind a tunnel header. Each frame is held in a go-back-N replay buffer until
the peer acknowledges it. On receive, each frame is held in a frame buffer until the MAC marks
it good, its flits are extracted, and the original tag is restored on every S2M completion. A
per-peer scheduler keeps the link state, re-advertises credits in both directions and paces
requests with token buckets. Sustained throughput is one 64-byte beat per cycle in each
direction (512 Gb/s), shared among the peers. A neighbor's 576-bit bus passes from north to
south through two register stages, and a daisy-chained register ring on its own clock gives
access to the registers.

The design is flat, with one level named ``ctb``, built in ASAP7 at 1.0 GHz with about 50,000
standard-cell instances and 16 SRAM macros. The kit-update ECO is a second sign-off
configuration, ``ctb_eco``, built on the routed ``ctb`` database.

The parameter ``PEERS`` sets the number of peers, from 2 to 8. It scales the per-peer state
(open-frame residue, sequence and credit state, token buckets and registers), which moves the
size more than anything else. It is set to the value whose cell count at the first synthesis
comes nearest 50,000, which is 2. The counts for each value tried are in the run record of the
first synthesis. At 2 peers the first synthesis gives about 89,000 standard cells, well above
the 50,000 of the plan, so the cell count is an open item. Peer numbers are carried in 3 bits at
every value of ``PEERS``.

Units
-----

The units are listed below in data-flow order. Each is one file of the RTL.

=================== ============================================================= ======================
Unit                Function                                                      Storage
=================== ============================================================= ======================
``ctb_tx_remap``    West M2S input register, opcode decode, local tag from the    512-bit free bitmap
                    free list, tracker write, tag field rewrite
``ctb_tx_packer``   Per-peer open frame, byte rotate (0 to 63) and merge behind   Residue of each peer
                    the 30-byte header, frame close
``ctb_replay``      Page pool, per-peer page chains, per-peer go-back-N state     8 x fakeram7_256x256,
                    (next sequence, oldest unacknowledged, retry timer), bank     next-page table
                    arbitration
``ctb_tx_framer``   Frame selection (replays first, then round robin), Ethernet   None
                    and tunnel header insertion, MAC segments, acknowledgment and
                    initialization frames
``ctb_rx_writer``   MAC input registers, header parse, frame buffer write, good   4 x fakeram7_64x256
                    or bad commit, frame descriptor queue
``ctb_rx_unpacker`` Sequence and session check, frame buffer read, byte rotate    None
                    and merge into flits, tag extraction
``ctb_rx_restore``  Tracker read, tag rewrite, tag return to the free list,       4 x fakeregfile_128x64
                    tracker sweep with CmpErr responses, west S2M output
``ctb_scheduler``   Per-peer link state, credit counters and token buckets,       Registers
                    credit re-advertisement in both directions
``ctb_csr``         Register file and event counters on ``clk``                   Registers
``ctb_ring_node``   Ring protocol on ``ring_clk``, its side of the handshake      Registers
``ctb_passthrough`` Two register stages on the 576-bit bus                        1,152 flip-flops
=================== ============================================================= ======================

Every macro, clock gate and synchronizer sits behind a wrapper, listed below. The project
keeps its own simulation model of each macro, because the kit ships only empty modules for the
two RAMs and a model with other ports for the register file.

======================= ======================================================================
Wrapper                 Contents
======================= ======================================================================
``ctb_ram_replay``      One replay bank, two fakeram7_256x256 side by side (512 bits)
``ctb_ram_frame``       One frame buffer bank, two fakeram7_64x256 side by side (512 bits)
``ctb_rf_tracker``      One fakeregfile_128x64 two-port register file
``ctb_clock_gate``      ICGx1_ASAP7_75t_L with its test enable on ``scan_en``
``ctb_sync``            Two-register level synchronizer
``ctb_reset_sync``      Two-register reset synchronizer of one domain
======================= ======================================================================

Clocks, modes and resets
========================

Clocks and modes
----------------

The design has two clocks, given below. The sign-off limits use these names.

============== ============== ========================== ==================
Clock          Port           Functional mode            Scan shift mode
============== ============== ========================== ==================
``clk``        ``clk``        1.0 ns (1.0 GHz)           10 ns (100 MHz)
``ring_clk``   ``ring_clk``   10 ns (100 MHz)            10 ns (100 MHz)
============== ============== ========================== ==================

``ring_clk`` is asynchronous to ``clk``. The modes are ``func``, with ``scan_en`` low, and
``shift``, with ``scan_en`` high.

Every clock gate is a ``ctb_clock_gate`` instance, and its test enable is driven by
``scan_en``, so every gated register shifts in scan mode.

Scan
----

The design has full scan in 16 chains. Chains 0 to 14 hold the ``clk`` registers and chain 15
holds the ``ring_clk`` registers, so no chain mixes clocks. The scan ports are ``scan_en``,
``scan_in[15:0]`` and ``scan_out[15:0]``, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. The RTL declares them and ties the outputs low until stitching. Flip-flops are
swapped to scan flip-flops by an OpenROAD script after the floorplan, and the chains are
stitched by location after global placement, because the kit's own scan replacement fails on
this kit. No chain ends on the first stage of a synchronizer.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Each is synchronized in its own domain by a ``ctb_reset_sync``, and every
register that has a reset takes it synchronously. The pass-through registers have no reset.
No port accepts a transfer while the logic behind it is in reset. What a reset of one domain
alone does is given in `Unit connections`_.

Each reset must be held low for at least 4 ``ring_clk`` cycles (40 ns). The length is set by
the slower clock, because each domain's synchronized reset must be seen by the other domain's
reset status synchronizer, which is clocked by the other clock.

* A 40 ns pulse on ``rst_n`` holds the synchronized core reset low for at least 39 ``clk``
  cycles. That interval holds at least three ``ring_clk`` rising edges, so the ring side's
  two-register synchronizer takes the reset on at least two of them even if the first sample
  is lost.
* A 40 ns pulse on ``ring_rst_n`` is sampled low on at least three ``ring_clk`` edges, so the
  synchronized ring reset stays low for at least 30 ns, which is 30 ``clk`` cycles against the
  two that the core's status synchronizer needs.
* Every core pipeline and handshake register with a reset is cleared on the first ``clk``
  edge of the synchronized reset. The remap unit's tag table (1,024 state bits) is the one
  exception. It clears from a registered copy of the reset, one edge later, so that the reset
  does not fan out to every tag bit from one register. The table is clear long before the
  39-cycle reset ends, and no port accepts a transfer until then.

Clock domain crossings
----------------------

The only paths between the domains are the register access handshake and each domain's reset
status. The handshake is four-phase. The ring node places a request word and raises its
request level, the core performs the access, places the response word and raises its
acknowledge level, and then the request and the acknowledge fall in turn. Both levels are low
when idle and in reset, so a reset creates no edge. Each word is held stable while its level
crosses through a two-register synchronizer.

Each domain's synchronized reset also crosses into the other domain through its own
synchronizer. While the other domain is in reset, a domain holds its side of the handshake
idle and ends a pending access with an error response. The crossings are listed below.

========================= =============== =============== =======================================
Signal                    From            To              Scheme
========================= =============== =============== =======================================
Request level             ``ring_clk``    ``clk``         ``ctb_sync``
Request word              ``ring_clk``    ``clk``         Held stable, qualified by the request
Acknowledge level         ``clk``         ``ring_clk``    ``ctb_sync``
Response word             ``clk``         ``ring_clk``    Held stable, qualified by the acknowledge
Core reset status         ``clk``         ``ring_clk``    ``ctb_sync``
Ring reset status         ``ring_clk``    ``clk``         ``ctb_sync``
``rst_n``                 Pin             ``clk``         ``ctb_reset_sync``
``ring_rst_n``            Pin             ``ring_clk``    ``ctb_reset_sync``
========================= =============== =============== =======================================

Memories
========

Every macro named in the requirements is used at its stated size. The macros are listed below
with the power that the static IR analysis assumes for each at 1 GHz.

===================== ======= ================ =============== ============= ===========
Macro                 Count   Use              Size (um)       Area (um2)    Power (mW)
===================== ======= ================ =============== ============= ===========
fakeram7_256x256      8       Replay buffer    33.25 x 84.0    2,793.0       8
fakeram7_64x256       4       Frame buffer     33.25 x 46.8    1,556.1       4
fakeregfile_128x64    4       Tracker          8.36 x 33.6     280.9         2
===================== ======= ================ =============== ============= ===========

Replay buffer
-------------

The replay buffer is four banks, each two fakeram7_256x256 macros wide (512 bits) and 256
deep, so it holds 1,024 beats (64 KB). Beats are interleaved by beat address, so the bank is
the beat address modulo 4. The buffer is divided into 256 pages of 4 beats, and every page
spans the four banks.

Each peer stores its frames back to back in a chain of pages, linked by a 256-entry next-page
table. Each frame starts on a beat, and its first 30 bytes are left for the header that the
framer writes at transmission time. Go-back-N frees a peer's frames in order, so a page returns
to the pool once every frame in it is acknowledged. A register caps the pages that one peer may
hold (``PAGE_CAP``), and each peer keeps a small reserve.

A read and a write proceed in each cycle on different banks. On a bank conflict the read wins,
because a MAC frame cannot pause. The write queue holds four beats and issues any queued beat
whose bank is free, so at most one queued beat is ever blocked and no write cycle is lost. A
frame is ready for transmission once all its beats are written.

A beat enters the write queue only if no read waits on its bank, even a read that the framer
holds while ``mac_tx_ready`` is low. The framer's hold therefore never reaches the write
decision, and a write cycle can be lost only while the MAC stalls the transmit stream.

The next-page table and the flit count of each frame are written one cycle after the write
decision, from registers. A read of an entry still in such a register takes the registered value,
so the order of reads and writes is that of an immediate write. The flit counts of each peer's
oldest and next-to-send frames are read one cycle ahead into registers.

The next page after the free list head, after each peer's oldest page and after the page being
read are read two cycles ahead, in two registered stages. The first stage selects one entry in
each group of 16 by the low four bits of the page number, and the second selects the group by the
high four bits. A table write in the cycle of the first stage is kept beside the group registers,
and one in the cycle of the second stage is taken directly, so the result is the entry as written
by the end of the second stage. The page after each peer's send page is held in a register of that
peer, which the read-aheads and every table write keep current, so the choice of the next peer to
send never reads the table.

The write of a beat is decided for each peer, and the peer of the write register selects one
decision at the end. While the free list is empty, its head follows the page that a flush or a
release in the same cycle would return, because no pop can take a page from an empty list. The
head therefore waits only for the pop decision. Neither arrangement moves any event by a cycle.

A pop from the free list and a page release wait two cycles after the page that they need has
moved. A frame start waits one cycle after the frame that it needs has moved. A frame that starts
at the third or fourth beat of its send page, or on the next page, also waits until the page after
the send page is known. That page is known once its table entry is written, two cycles after the
oldest page moved when the send page is the oldest page, and at the end of the frame before when
that frame ended one beat or more after it moved onto the send page. None of these waits delays a
beat within a frame, because a frame reaches the last beat of a page three cycles after it moved
onto the page.

The framer chooses a peer from two flags of each peer, a frame ready to send and a frame to be
sent again, which come from registers. Each flag is computed from the next values of the
sequences that it compares, so it holds the value of the current cycle and adds no wait. A
pending request to replay from the oldest frame masks the ready flag after its register. That
request is dropped while a flush of its peer is pending, because the flush restarts the peer's
sequences and its frames are not offered until the flush is done. The framer makes its next
choice both with and without the peer that it has just handed over, and the take selects one.

Replay coverage
---------------

The buffer must hold every frame from its first transmission until its acknowledgment returns,
as well as the open frame of each peer. The round trip that it covers at 400 Gb/s is derived
here for frames of 16 flits of 68 bytes.

A frame of 16 flits is 1,118 bytes (a 30-byte header and 1,088 bytes of flits). It starts on a
beat, so it occupies 18 beats (1,152 bytes), and 34 bytes of its last beat stay unused. On the
line it takes 1,142 byte times with the frame check, the preamble and the inter-frame gap
(4, 8 and 12 bytes), which is 22.84 ns at 400 Gb/s.

With two peers (``PEERS`` = 2) the open frames take up to 2 x 18 = 36 beats, which leaves 988
beats, or 54 whole frames (972 beats). Page rounding at the head of each chain costs at most 3
beats per peer and leaves the count at 54. These 54 frames cover a round trip of
54 x 22.84 = 1,233.4 ns. With four peers the same count gives 52 frames and 1,187.7 ns.

A round trip of 1.3 us needs 57 frames in flight (1,300 / 22.84 = 56.9), or 57 x 18 + 36 =
1,062 beats with the open frames. The buffer is therefore 38 beats (10 pages) short and covers
1.23 us, which is 0.07 us (5.1%) less than the 1.3 us that the requirements state. At a round
trip of 1.3 us, a peer that has all the traffic is held to 1,233.4 / 1,300 = 95% of 400 Gb/s
while it waits for acknowledgments. This shortfall is an open item.

The table below gives the coverage for the cases that verification measures. The last row
shows that the reset value of ``PAGE_CAP`` (128 pages, 512 beats) limits a single peer to about
half the buffer.

=========================================== ========= ============ =========== ==============
Case                                        Beats     Frame        Frames      Round trip
                                            free      (beats, ns)  in flight   covered
=========================================== ========= ============ =========== ==============
Two peers, 16 flits of 68 bytes             988       18, 22.84    54          1.23 us
Two peers, 5 flits of 256 bytes             982       21, 26.68    46          1.23 us
One peer at ``PAGE_CAP`` 128, 68-byte flits 494       18, 22.84    27          0.62 us
=========================================== ========= ============ =========== ==============

The limit of 64 unacknowledged frames per peer in the link protocol lies above every count in
the table, so the buffer space is the binding limit.

Frame buffer
------------

The frame buffer is two banks, each two fakeram7_64x256 macros wide (512 bits) and 64 deep,
which alternate by beat (even and odd beat addresses). It holds 128 beats (8 KB) and is used as
a ring. The write wins a bank conflict, because the MAC receive stream cannot be stalled, and
the read waits one cycle.

A frame is written as it arrives. A good frame moves the commit pointer to the beat after the
last one that holds committed data. A bad frame rewinds the write pointer to the commit
pointer, so a beat shared by a committed end and a dropped start is kept. A frame that does not
fit is dropped and counted in the same way, and go-back-N recovers it. The reader reads a beat
shared by two frames once, so it consumes the buffer at one beat per cycle across frame
boundaries and never falls behind back-to-back frames.

The unpacker queues a descriptor of each committed data frame (first payload beat, payload
offset, flit mode, peer and west beat count) in a queue of 16 entries. A frame that fails the
sequence or session check is queued as well, so that its beats are freed in order. Three more
frames can be in the writer's commit register and the unpacker's check and descriptor
registers, so the writer commits a data frame only while at most 13 descriptors are queued. A
data frame that finds no room is dropped and counted as one that does not fit.

Tracker
-------

The tracker is four fakeregfile_128x64 two-port register files, 512 entries in all. A local tag
is 9 bits, with the macro in bits 8:7 and the entry in bits 6:0. Each entry holds the original
tag, the peer, the opcode and an allocation time stamp, from which the per-peer response
latency is reported. A 512-bit free bitmap with a prefetched next tag supplies one tag per
cycle, and a completion returns its tag in the same cycle. The entry layout is given in `Local
tags`_.

Formats and link protocol
=========================

.. include:: specification/formats.rst

.. include:: specification/protocol.rst

Unit connections and resets
===========================

.. include:: specification/units.rst

Pipelines
=========

Receive path
------------

The receive path is the latency-critical one. The stage table below counts from the cycle in
which the frame buffer read address is registered, for one frame buffer beat.

======= ==========================================================================================
Cycle   Stage
======= ==========================================================================================
0       Read address and bank select registered at the frame buffer
1       Macro read (218 ps), bank mux, capture register
2       Byte rotate and merge with the previous beat. A narrow rotator extracts the tag field into
        a register placed at the tracker
3       Tracker read
4       Tag rewrite into the beat, output register driving ``cxl_s2m_data``
======= ==========================================================================================

The first west beat of a frame needs two frame buffer beats, because the payload never starts at
byte 0. For a frame that starts in segment ``s`` it starts at byte (8s + 30) mod 64. The second
beat is read one cycle after the first, so every stage from the rotate on runs one cycle later,
and the first restored beat is valid on ``cxl_s2m_data`` 6 cycles after the first read address
is registered. The limit is 7 cycles. The bench checks the corresponding limit at the ports,
given in `Receive latency at the ports`_, for every start segment.

The tag rewrite register drives ``cxl_s2m_*`` directly. A skid register is loaded only while
``cxl_s2m_ready`` is low, so it is off the normal path.

Before cycle 0 a frame passes two registers of its own. The writer registers the commit of the
frame's end beat, and in the next cycle the unpacker checks the sequence and session and
registers the frame's descriptor, from which the read sequencer issues the first read address.
The same check decides whether the scheduler counts the frame's flits against the peer's S2M
credit balance, as given in `Receive group outputs`_.
These registers, with the MAC input register, make up the receive latency at the ports given in
`Receive latency at the ports`_.

The MAC input register holds the beat together with its start and end segments and the bytes of
any tunnel header that completes in it, which are selected from ``mac_rx_*`` ahead of the
register. The writer checks a header from that register and keeps the result with the open
frame, so the commit decision at a data frame's end beat starts from registers only. A header
is therefore checked against the local MAC address and the peer's flit mode as they are when
it arrives. Both change only while the peer is disabled.

The stages from the capture register to the tag rewrite register hold together while the skid
register is full. The hold is itself a register, so ``cxl_s2m_ready`` reaches only the output
and skid registers. The read stage stops on the same hold, which is one cycle late for it, so
a beat whose read was issued in the last cycle before the hold rose waits in a second capture
register and moves on when the hold falls.

Transmit path
-------------

The transmit path is the input register, the remap, the rotate and merge, and the replay write
queue, followed by the replay read, the header insertion and a skid register that drives
``mac_tx_*``. Its depth is free, but it must sustain one beat per cycle.

Pass-through
------------

The pass-through is exactly two registers on each of the 576 bits, with no reset and no enable,
so ``pt_out`` follows ``pt_in`` by exactly two cycles.

Timing budget
=============

Corners and margins
-------------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The margins are given below.

================================= =====================================================
Item                              Value
================================= =====================================================
On-chip variation                 5% on every cell and wire delay
Setup uncertainty                 30 ps
Hold uncertainty                  8 ps
Macro access                      218 ps, derated by 10% to 240 ps
Macro setup                       50 ps, derated by 10% to 55 ps
Macro hold                        50 ps
================================= =====================================================

The macros carry a 10% derate in place of the 5% because they have only a typical view, which
serves every corner.

Macro paths
-----------

A macro read path starts at the macro clock and ends at the capture register. Of the 1,000 ps
period, the setup uncertainty takes 30 ps and the derated access 240 ps. The 5% variation on
the cells, wires and clock paths takes about 50 ps, and the capture register's setup about
30 ps at SS. About 650 ps remain for the bank mux and the wire.

A path into a macro has 1,000 - 30 - 55 - 50 = 865 ps for the launching register and the wire,
after the uncertainty, the derated setup and the variation.

The macros take their clock from a separate branch that arrives about 50 ps ahead of the mean
register clock. This gives the read paths about 50 ps more and the paths into the macros about
50 ps less, and it covers the macros' hold without delay buffers.

The flow takes the macros' clock pins off the clock net before the register tree is built, so
that the tree builder balances only registers and clock gates. It then builds the branch from a
head buffer beside the clock port. Each group of macros that share a channel (replay banks 0 and
1, replay banks 2 and 3, the frame buffer, the tracker) gets a chain of repeaters from the head,
a group buffer at the group's centre and a leaf buffer at each macro clock pin. The repeaters
stand at most 60 um apart, and every chain has the same number of them. Cells rather than wires
then set the branch's delay, so that the lead follows the register tree from SS to FF. Delay
buffers ahead of the head move the macros later until one more would take the lead below 50 ps
at SS or at FF.

The first branch had one buffer for each group and one trunk buffer, and wires set most of its
delay. On the frozen placement it led by 53.8 ps at SS, but at FF its macros were clocked 61 ps
after a register that writes them, and the macros' write data pins missed hold by up to 75 ps
(``runs/cts.rst``). With the repeater chains, the same placement gives a lead of 57.9 ps at SS
and 62.3 ps at FF with one delay buffer.

The receive rotator is six levels of byte multiplexers across 512 bits, and it must be placed
compact. Timing is judged at placement, and long paths are fixed in the RTL while the placed
slack at SS is worse than 5% of the period (50 ps).

Port budgets
------------

Each port budget is the share of the period taken outside the block. Every budget is referred
to the mean clock arrival at the registers. Every input is driven by BUFx2_ASAP7_75t_L and every
output drives 5 fF, and the minimum input and output delays are 0 ns. The table below derives
the time left inside the block for the path between the pin and its port register.

================================ =========================== ========= ========= ==========================
Ports                            Edge                        Period    Budget    Left inside at SS
================================ =========================== ========= ========= ==========================
``cxl_*``                        West                        1,000 ps  400 ps    1,000 - 400 - 30 = 570 ps
``mac_*``                        East                        1,000 ps  500 ps    1,000 - 500 - 30 = 470 ps
``pt_in``, ``pt_out``            North (in) and south (out)  1,000 ps  450 ps    1,000 - 450 - 30 = 520 ps
``ring_in_*``, ``ring_out_*``    South                       10 ns     4 ns      10 - 4 - 0.03 = 5.97 ns
================================ =========================== ========= ========= ==========================

The time left inside carries the 5% variation and the skew of the port register against the
mean clock arrival, so every port register is placed at its pins.

.. include:: specification/constraints.rst

Floorplan
=========

Outline and utilization
-----------------------

The outline is a rectangle with a width-to-height ratio of 1.3 to 1, and the pass-through bus
crosses its height. Utilization is the standard-cell area after the scan flip-flop swap over
the core area left free by the macros. It started at 52% and is now 40%, as given below. The macros cover 29,692 um2:

   8 x 2,793 + 4 x 1,556.1 + 4 x 280.9 = 22,344 + 6,224.4 + 1,123.6 = 29,692 um2

With an estimated 9,100 um2 of cells after the scan swap, 52% gives a free area of 17,500 um2
and a core of about 47,200 um2, or about 248 x 191 um. The replay macros then cover 47% of the
core and all macros 63%. The outline is recomputed from the first synthesis and frozen at RTL
freeze.

The first global route, on the clock tree of commit ``2eb424f`` at 52%, used 84.7% of the
derated routing tracks and left 621,142 tracks over capacity, most of them in the east strip
beside the MAC pins, in the north margin and at the mouths of the replay channels. The target
utilization is therefore 40%. Because the macros fix most of the core, this enlarges the die
by only about 13% (to about 287 x 221 um), and the east strip widens from 13.8 to 17.7 um.

The RTL froze at commit ``1a8f19e``, and the outline froze with it. The frozen die is 287.820 x
221.400 um (63,723 um2, ratio 1.300 to 1), with the core 2.16 um inside each die edge (283.500 x
217.080 um). The flow holds the die height fixed at 221.400 um, so later RTL changes keep the
outline.

Because the macros cover about two thirds of the core, the floorplan is built from a table of
area per region (each channel, strip and margin, with the cells that it holds), not from the
total alone. No region is planned above 60% before the clock tree and repair. If no
arrangement meets 52% at 1.3 to 1, that is shown with the region table before RTL freeze.

Arrangement
-----------

The sketch below has west on the left and north at the top. F0 to F3 are the frame buffer
macros, T0 to T3 the tracker macros and R0 to R7 the replay macros, and the arrows give the
pin side.

::

    north: pt_in over the replay columns, stage-1 registers in the top margin
   +-----------+----+-----------+-------------------------------------+--------+
   | cxl pins  | F0>| unpacker, | R0>|chA|<R1   R2>|chB|<R3           | tx     |
   | tx remap  | F1>| fb write  |                                     | framer |
   | tracker   | F2>| and read, |                                     | mac rx |
   | T0-T3     | F3>| packer    | R4>|   |<R5   R6>|   |<R7           | input  |
   | restore   |    |           |                                     | stages |
   +-----------+----+-----------+-------------------------------------+--------+
    south: pt_out, ring node, csr, clk and scan pins, stage-2 registers in the bottom margin

Each replay column is one bank of two macros stacked, with bytes 0 to 31 in the upper macro.
Its pins are all on one side, on M4, and face a channel (A or B) that holds that bank's write
and read registers. The frame buffer is one column of four macros (187.2 um) in the west beside
the unpacker, the tracker and the west output, so the receive rotator feeds the tracker over
tens of microns instead of the block width. This column fits only if the core is at least about
189 um tall.

The MAC receive data crosses the block to the west on M6 over the replay columns, through
pipeline registers in the channels, where added latency costs nothing. The pass-through bus
crosses the replay columns on M5 and M7 between its stage-1 registers in the north margin and
its stage-2 registers in the south margin.

Macros are placed flush with their neighbours or with a channel of at least 10 um, in R0 or MY
orientation only, by a script that finds them by instance name.

Pins
----

The ports are placed by edge as listed below.

========== ========================================================================================
Edge       Ports
========== ========================================================================================
West       ``cxl_*``
East       ``mac_*``
North      ``pt_in``
South      ``pt_out``, ``ring_in_*``, ``ring_out_*``, ``clk``, ``rst_n``, ``ring_clk``,
           ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
========== ========================================================================================

Routing layers and power grid
-----------------------------

Signals route on M1 to M7. M8 and M9 carry power only. The power grid is built from the layers
below.

========== ==============================================================
Layer      Use
========== ==============================================================
M1, M2     Standard-cell rails
M3, M6     Straps
M5         Straps over each macro's supply pins
M8, M9     Mesh that carries power only and forms the block's supply pins
========== ==============================================================

The static IR drop is at most 3% on each rail (VDD and VSS). It is analysed with the macro
powers given in `Memories`_, 88 mW for the 16 macros at 1 GHz, and the standard-cell power
from the activity of the bench's workload run. The standard-cell power is not measured yet.

Region area table
-----------------

This table is generated by the floorplan run, which writes it to
``build/ctb/floorplan_regions.txt`` and keeps it in that run's record in ``runs/``. It gives the
area of each channel, strip and margin, the cells planned in it and its utilization. The
floorplan run has not been made yet, so the table is not filled in.

Kit update and ECO
==================

Kit update
----------

The kit update is applied by a script at build time to the installed kit's don't-use list,
layer RC and extraction rules. The script writes its results under ``build/`` and never
changes the installed kit. The changes are listed below.

====================================== =====================================================
Item                                   Change
====================================== =====================================================
Cells of xp33 drive                    Banned, in every Vt flavour
AOI and OAI cells of 5 or more inputs  Banned, in every Vt flavour
Wire capacitance, M2 to M5             Scaled by 1.15
Wire capacitance, M6 and M7            Scaled by 1.10
Wire capacitance, M1, M8 and M9        Unchanged
Signal and clock wire averages         Capacitance scaled by 1.15
Resistance, every layer                Unchanged
====================================== =====================================================

The inputs of a cell are counted from its Liberty input pins. In the installed kit the rule
selects 34 cells in each of the four Vt flavours (suffixes ``_L``, ``_R``, ``_SL`` and
``_SRAM``), 136 in all: the 30 cells of xp33 drive, and AOI221x1, AOI221xp5, AOI322xp5 and
OAI221xp5. A2O1A1O1Ixp25 has five inputs but is no AOI or OAI cell, and stays allowed. The
banned cells are added to the frozen flow's don't-use list (the HB delay cells, which only hold
repair may use, DFFHQx4 and DFFLQx4).

The layer RC file of the kit also gives one signal and one clock wire RC for all layers, which
the tools use before a net has a route. Those two take the larger factor, 1.15. In the
extraction rules the capacitance columns of every table of a wire on M2 to M7 are scaled by
that layer's factor. The tables of resistance are left as they are.

``make kit-update`` writes the don't-use list, the layer RC and the extraction rules, and
``make kit-update-check`` compares them with the installed kit against the table above. That
check is seen to fail on a spoiled copy by ``make kit-update-check-bad``.

The frozen flow uses the installed kit's cells, xp drives included, so the ECO has real
instances to remove.

ECO
---

The ECO runs as a script on the routed frozen database. It removes every banned instance and
repairs timing under the updated RC, and it keeps the macros, pins, outline and scan chains
where they are. The frozen RTL and scripts stay as they are, so make rebuilds the frozen
database. Any RTL or test change is a patch in ``eco/`` that make applies to a copy.

A banned cell is replaced in place by an allowed drive of the same function and pins where the
kit has one. The others become the allowed cell of the complementary function on the same
inputs, followed by an inverter that drives the old output net, as the table below gives. The
complementary cell keeps the old instance's name, and the inverter (INVx1) is named after it
with the suffix ``_eco_inverter``. Where the complementary cell has more inputs, the extra ones
are tied to an input of the same group.

============== ============== ================================================================
Banned cell    Replacement    Inputs of the replacement
============== ============== ================================================================
OAI221xp5      OA221x2        as the banned cell
AOI221xp5      AO221x1        as the banned cell
AOI221x1       AO221x2        as the banned cell
A2O1A1Ixp33    AO32x1         A1, A2 and C, then B and C
AOI311xp33     AO331x1        A1, A2 and A3, then B three times, then C
OAI311xp33     OA331x1        A1, A2 and A3, then B1 three times, then C1
AOI32xp33      AO32x1         as the banned cell
OAI32xp33      OA33x2         A1, A2 and A3, then B1, B2 and B2
============== ============== ================================================================

The ECO then times the design on wires extracted with the updated rules at SS and FF, and
repairs slew, capacitance, setup and hold with the updated don't-use list. Cells that the
repair adds take the prefix ``eco_``. Only new and changed cells are legalized, with every other
cell locked. A net keeps its wires unless one of its cells moved, or a new master's pin does not
cover every shape of the old pin. The other nets are routed again, globally and in detail. The
ECO database's netlist must hold no banned instance, which ``make banned-count`` checks.

The frozen design signs off in configuration ``ctb`` on the installed kit. The ECO database
signs off in the second configuration ``ctb_eco`` on the updated kit, with the same limits, the
updated extraction rules at every corner and a ``[frozen]`` table that compares it with the
frozen database. After the ECO no banned instance remains. The handover carries a one-page
summary of the ECO's changes.

Verification
============

The verification is planned in the Duboisia-CTB verification plan. A SystemVerilog reference
model of the transfer functions comes with this specification, before the RTL. Two Murphi
models check the go-back-N exchange with one peer and the replay pipeline, and ``make model``
runs them outside CI. The plan had them before ``ctb_replay``, but they were finished after its
first RTL. The rules that they settled are in the link protocol, and the RTL follows them only
as far as the list of open items states.

.. include:: specification/protocol_model.rst

The self-checking testbench ``ctb_tb`` drives the west and east ports and plays the link
layer, the MAC and the peers. Its ``workload`` run sustains traffic to all peers and reports the
transmit and receive throughput as ``tx_beats_per_kcycle`` and ``rx_beats_per_kcycle``, MAC
beats per 1,000 cycles. Each must reach 990 with frame lengths from half the maximum to the
maximum, in both flit modes. The bench also checks the receive latency and the two-cycle
pass-through latency.

The sign-off command checks the bench on the RTL and the netlists, coverage, mutants,
equivalence, clock-domain crossings, timing, layout, DRC and LVS. Each fault found by the
design review names the bench run or flow run that covers it in the Duboisia-CTB design review.
