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
first synthesis. At 2 peers the first synthesis gives about 89,000 standard cells. The
requirements' 50,000 was an estimate made before any RTL, and the smallest ``PEERS`` already
exceeds it, because the replay unit's page tables, the 512-bit rotators and the tag tracker's
free list are fixed in size whatever the peer count. The planned size is therefore the frozen
netlist's 93,427 cells at synthesis, about 122,500 after the clock tree and repair, and the
floorplan is sized from it. Peer numbers are carried in 3 bits at every value of ``PEERS``.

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
                    arbitration, space reserved for released M2S credits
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

Every macro, clock gate and synchronizer sits behind a wrapper, listed below, and so does every
register copy that synthesis must keep apart from an equal register. The project keeps its own
simulation model of each macro, because the kit ships only empty modules for the two RAMs and a
model with other ports for the register file.

======================= ======================================================================
Wrapper                 Contents
======================= ======================================================================
``ctb_ram_replay``      One replay bank, two fakeram7_256x256 side by side (512 bits), each
                        half with its own enable, write enable and address
``ctb_ram_frame``       One frame buffer bank, two fakeram7_64x256 side by side (512 bits)
``ctb_rf_tracker``      One fakeregfile_128x64 two-port register file
``ctb_clock_gate``      ICGx1_ASAP7_75t_L with its test enable on ``scan_en``
``ctb_sync``            Two-register level synchronizer
``ctb_reset_sync``      Two-register reset synchronizer of one domain
``ctb_copy_register``   Kit flip-flops (DFFHQNx1_ASAP7_75t_L) holding a copy of a register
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
this kit. Once the clock tree is built, the chains are stitched again in leaf order (section
Clock tree). No chain ends on the first stage of a synchronizer.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Each is synchronized in its own domain by a ``ctb_reset_sync``, and every
register that has a reset takes it synchronously. The pass-through registers and the response
word of the register access handshake have no reset.
No port accepts a transfer while the logic behind it is in reset. What a reset of one domain
alone does is given in `Unit connections`_.

The synchronized core reset drives only a registered copy for each core unit (``u_reset_remap``,
``u_reset_packer``, ``u_reset_replay``, ``u_reset_framer``, ``u_reset_writer``,
``u_reset_unpacker``, ``u_reset_restore``, ``u_reset_scheduler`` and ``u_reset_csr``), and each
unit's registers take their reset from their own copy. No net therefore drives the reset of
every core register, and each copy can be placed among its unit's registers. All copies are one
``clk`` cycle behind the synchronizer, so every unit enters and leaves reset in the same cycle.
The ring node's status synchronizer takes the synchronizer's output itself. It sees the core
leave reset one ``clk`` cycle before the register file does, which its two ``ring_clk`` stages
(at least 10 ns) cover.

Each reset must be held low for at least 4 ``ring_clk`` cycles (40 ns). The length is set by
the slower clock, because each domain's synchronized reset must be seen by the other domain's
reset status synchronizer, which is clocked by the other clock.

* A 40 ns pulse on ``rst_n`` holds the synchronized core reset, and each unit's copy of it,
  low for at least 39 ``clk`` cycles. That interval holds at least three ``ring_clk`` rising
  edges, so the ring side's two-register synchronizer takes the reset on at least two of them
  even if the first sample is lost.
* A 40 ns pulse on ``ring_rst_n`` is sampled low on at least three ``ring_clk`` edges, so the
  synchronized ring reset stays low for at least 30 ns, which is 30 ``clk`` cycles against the
  two that the core's status synchronizer needs.
* Every core pipeline and handshake register with a reset is cleared on the first ``clk``
  edge of its unit's copy of the reset. That is the fourth ``clk`` edge with ``rst_n`` low,
  since the synchronizer takes two edges and the copy one. The remap unit's tag table
  (1,024 state bits) is the one exception. It clears from a further registered copy of the
  reset, one edge later, so that the reset does not fan out to every tag bit from one register.
  The table is clear long before the 39-cycle reset ends, and no port accepts a transfer until
  then.

Clock domain crossings
----------------------

The only paths between the domains are the register access handshake and each domain's reset
status. The handshake is four-phase. The ring node places a request word and raises its
request level, the core performs the access, places the response word and raises its
acknowledge level, and then the request and the acknowledge fall in turn. Both levels are low
when idle and in reset, so a reset never raises a level. Each word is held stable while its
level crosses through a two-register synchronizer. The response word has no reset, because a
core reset can clear the acknowledge after the ring node's synchronizer has taken it, and the
node then loads the word as a completed access. The node loads the word only after an
acknowledge, so its value from before the first access never reaches the ring. The request
word keeps its reset, because the core takes it within four ``clk`` cycles of the request
rising, and a ring reset clears it only on the ``ring_clk`` edge after the synchronized ring
reset falls, when the core has seen that reset and takes no word.

Each domain's synchronized reset also crosses into the other domain through its own
synchronizer. While the other domain is in reset, a domain holds its side of the handshake
idle and ends a pending access with an error response. An access whose acknowledge the ring
node sees before it sees the core reset ends done with its response word. The crossings are
listed below.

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
because a MAC frame cannot pause. A beat that the write decision takes goes to a write slot,
and from there to the issue entry of its bank, one entry per bank in a register stage placed at
the macros. An issue entry is written to its macro in any cycle in which no read uses that bank,
and the read-wins rule compares the read with the write in that cycle, the cycle in which the
macro would be written. A blocked entry stays and is written in the next cycle. Because each
bank has its own entry, a read blocks only the one entry of its bank, the other entries are
written in the same cycle, and no write cycle is lost. A frame is ready for transmission once
all its beats are written to their macros.

Each issue entry exists as two copies, one for the low halves (bytes 0 to 31) and one for the
high halves (bytes 32 to 63) of the banks, because each macro row holds one half of every bank.
Each copy holds the bank's write enable, row and its half of the data (``issue_low_*`` and
``issue_high_*`` in ``ctb_replay``), so that it can be placed at its own row's pin channels. A
third copy of the write enables, with the peer of each entry, stays with the commit logic. The
issue stage adds one cycle between a beat's write decision and its macro write. It comes before
the replay write, so it adds nothing to the round trip that the buffer covers.

The slot moves to its bank's issue entry when the entry is empty, or when no read in the issue
register uses the bank, whether or not the framer holds that read. A beat enters the slot only
if the slot is empty or moves in that cycle. The framer's hold while ``mac_tx_ready`` is low
therefore reaches only the macro enables, never a write decision. The slot waits only when its
entry still holds a blocked beat of the same bank, which needs a change of peer on the write
side onto the bank of the current read, and a write cycle can otherwise be lost only while the
MAC stalls the transmit stream.

The next-page table and the flit count of each frame are written one cycle after the write
decision, from registers. A read of an entry still in such a register takes the registered value,
so the order of reads and writes is that of an immediate write. The flit count of each peer's
oldest frame is read one cycle ahead into a register. The flit count of its next frame to send
is read two cycles ahead, first into a register and then into the beat count that the issue
uses, so that the 128-way read and the count fall in different cycles. That read can miss a
count written in its second cycle, which does no harm because a frame is ready no earlier than
two cycles after its count is written (one for the issue stage and one for the commit).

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
moved. A frame start waits two cycles after the peer's next frame to send has moved.
Back-to-back frames of two beats to one peer therefore leave a gap of one cycle between them,
and frames of three beats or more, or of alternating peers, leave none. A frame that starts at
the third or fourth beat of its send page, or on the next page, also waits until the page after
the send page is known. That page is known once its table entry is written, two cycles after the
oldest page moved when the send page is the oldest page, and at the end of the frame before when
that frame ended one beat or more after it moved onto the send page. None of these waits delays
a beat within a frame, because a frame reaches the last beat of a page three cycles after it
moved onto the page.

The framer chooses a peer from two flags of each peer, a frame ready to send and a frame to be
sent again, which come from registers. Each flag is computed from the next values of the
sequences that it compares, so it holds the value of the current cycle and adds no wait. A
pending request to replay from the oldest frame masks the ready flag after its register. That
request is dropped while a flush of its peer is pending, because the flush restarts the peer's
sequences and its frames are not offered until the flush is done. The request is served once
every frame before the oldest unacknowledged one is released and no frame of the peer is
being read, and the next frame to send is then loaded from the oldest one. An acknowledgment
that releases frames in that cycle sets the request again, so the next frame to send is
loaded once more after those frames are released. While no request is pending, the next frame
to send is never older than the oldest unacknowledged frame, and no released frame is read.
The framer makes its next choice both with and without the peer that it has just handed
over, and the take selects one.

Replay coverage
---------------

The buffer must hold every frame from its first transmission until its acknowledgment returns,
as well as the open frame of each peer. The round trip that it covers at 400 Gb/s is derived
here for frames of 16 flits of 68 bytes.

A frame of 16 flits is 1,118 bytes (a 30-byte header and 1,088 bytes of flits). It starts on a
beat, so it occupies 18 beats (1,152 bytes), and 34 bytes of its last beat stay unused. On the
line it takes 1,142 byte times with the frame check, the preamble and the inter-frame gap
(4, 8 and 12 bytes), which is 22.84 ns at 400 Gb/s.

Each peer can also hold up to 64 beats reserved for the M2S credits that it has released and
whose frames are not yet written (`Credits`_), and a frame's reservation is returned only when
its last beat is written. With two peers (``PEERS`` = 2) the open frames and the reservations
therefore take up to 2 x (18 + 64) = 164 beats, which leaves 860 beats, or 47 whole frames
(846 beats). Page rounding at the head of each chain costs at most 3 beats per peer and leaves
the count at 47. These 47 frames take 47 x 22.84 = 1,073.5 ns on the line. The read stage
holds every frame 1 ns longer (`Transmit path`_), so they cover a round trip of 1,072.5 ns.
With four peers the same count gives 38 frames and 866.9 ns. Before credits reserved space the
count was 54 frames (1.23 us), so the reservation costs 7 frames of coverage in the worst case.
A peer that sends without pause holds far less than its 64 beats (about 20 in the ``long_rtt``
run).

A round trip of 1.3 us needs 57 frames in flight (1,301 / 22.84 = 57.0 with the read stage),
or 57 x 18 + 164 = 1,190 beats with the open frames and the reservations. The buffer is
therefore 166 beats short and covers 1.07 us, which is 0.23 us (17.5%) less than the 1.3 us
that the requirements state. At a round trip of 1.3 us, a peer that has all the traffic is
held to 1,072.5 / 1,300 = 82.5% of 400 Gb/s while it waits for acknowledgments. This shortfall
is an open item.

The limit of 64 unacknowledged frames per peer binds before the buffer when frames are short.
At the 864 beats that a peer alone can have in flight, 64 frames fill them only with frames of
at least 13.5 beats, which is 12 flits of 68 bytes. A peer whose window is full gets no more
credits until an acknowledgment releases a frame, so a link layer that starts a burst as soon
as it holds credits then sends short bursts, and the window binds harder. With bursts of 8 to
16 flits and a link layer that starts with 8, the frames of the ``long_rtt`` run before this
analysis held 8 flits (9.3 beats), and 64 of them per 1,280-cycle round trip gave 460 beats per
1,000 cycles. The replay buffer covers the round trip as derived here only for frames of at
least 12 flits of 68 bytes.

The table below gives the coverage for the cases that verification measures, each less the
1 ns of the read stage. The third row shows that the reset value of ``PAGE_CAP`` (128 pages,
512 beats) limits a single peer to about half the buffer.

=========================================== ========= ============ =========== ==============
Case                                        Beats     Frame        Frames      Round trip
                                            free      (beats, ns)  in flight   covered
=========================================== ========= ============ =========== ==============
Two peers, 16 flits of 68 bytes             860       18, 22.84    47          1.07 us
Two peers, 5 flits of 256 bytes             854       21, 26.68    40          1.07 us
One peer at ``PAGE_CAP`` 128, 68-byte flits 430       18, 22.84    23          0.52 us
One peer alone, the other idle and Up       874       18, 22.84    48          1.10 us
=========================================== ========= ============ =========== ==============

The ``long_rtt`` run measures the last case in the bench, where the MAC takes one beat per
cycle (512 Gb/s) and the distant peer's frames reach it 1,250 cycles after they leave. A frame
then holds its pages for its 18 beats on the MAC, the 1,250 cycles, the peer's acknowledgment
delay (4 cycles), the acknowledgment frame and the receive path to the replay unit, the read
stage and the two cycles before a page is released, which is at most 1,300 cycles. The 864
beats of 48 frames per 1,300 cycles give at least 665 beats per 1,000 cycles, and the run
requires that figure of the distant peer, in frames of 16 flits.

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
boundaries.

The west port still falls behind the MAC in two cases, and frames are then dropped for space
although ``cxl_s2m_ready`` stays high. First, a west burst of n 68-byte flits takes n + 1 beats,
more than its frame takes on the MAC for n of 6 or less, and back-to-back 3-flit frames leave
one idle west cycle in 17, in which a read waits for a write to its bank. Second, a tracker
sweep reads one entry every two cycles, so it runs for at least 1,024 cycles after a flush, plus
the beats of each CmpErr message that it sends. While it runs, it takes the tracker read port
from a completion that has waited two cycles for it and holds the receive path for that cycle,
which is one cycle in four when every west beat carries a completion. In both cases go-back-N
recovers the dropped frames.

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
latency is reported. Each tag has two state bits, for free, taken, and held since a quarantine
interval of either phase. A search of the free tags fills a queue of four prefetched tags, which
supplies one tag per cycle, and a completion returns its tag in the same cycle. A prefetched tag
is taken but not yet allocated, so a response, an error request or the sweep that names it
finds it free. The entry layout is given in `Local tags`_.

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
given in `Receive latency at the ports`_, for every start segment. A probe bound into ``ctb``
measures the 7-cycle limit itself in every start segment and flit mode, as the Duboisia-CTB
verification plan gives in its section Receive latency probe.

The tag rewrite register drives ``cxl_s2m_*`` directly. A skid register holds a beat only while
``cxl_s2m_ready`` is low, so it is off the normal path. Its data flops load every beat offered,
which keeps ``cxl_s2m_ready`` off their clock gate's enable.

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

The transmit path is the input register, the remap, the rotate and merge, the replay write
register, the write slot and the issue entries at the macro rows, followed by the replay read,
the read stage, the header insertion and the output register that drives ``mac_tx_*``. Its
depth is free, but it must sustain one beat per cycle. The stages before the replay write add
nothing to the round trip that the replay buffer covers. A stage between the replay read and
the processing of an acknowledgment holds every frame one cycle longer and costs 1 ns of it.
The read stage is such a stage, and `Replay coverage`_ counts it.

The read stage registers the read data with the fields that travel with the beat
(``read_stage_*`` in ``ctb_replay``). The read data of the north row would otherwise cross
about 200 um to the framer in the north-east corner in the cycle of the macro read, and the
beat's kind and first-beat flag would select the header into 512 multiplexer bits over the
same distance. With the stage, the read data and the select each have a cycle of their own,
and a beat reaches the framer two cycles after its read. The stage holds one word for each
bank pair (banks 0 and 1, banks 2 and 3), since each pair's macros face one pin channel in each
macro row. The pair's multiplexer and register stand in those channels, so 256 read nets leave
each channel instead of 512, and the choice between the pairs is made after the register.

The bank choice within each pair, the choice between the pairs and the framer's two selects,
the header into bytes 0 to 29 and the read data into bytes 30 to 63, are held as registered
copies, one for every 64-bit lane of the beat that a select reaches. The bank choice has a copy
for each lane of each pair (``u_pair_select`` in ``ctb_replay``, 16 copies), so each pin
channel's multiplexers take their select from copies of their own. The pair choice and the two
selects are made in the framer, which holds their copies among its multiplexers: eight for the
pair choice (``u_upper_lane``), four for the header in lanes 0 to 3 (``u_header_lane``) and
five for the data in lanes 3 to 7 (``u_data_lane``). The read stage passes both pair words and,
one cycle ahead, the selects of the beat in the read. Each copy is loaded with the next state of
the register that it stands for (``d_bank`` or the read stage's fields), so no flip-flop drives
more than 64 bits of a multiplexer. The copies have no reset and equal
those registers from the second ``clk`` cycle of a reset on, so they change no function.

The framer issues reads against a registered hold. A beat presented while ``mac_tx_ready``
falls, the beat in the macro and the beat in the read stage all still arrive, so the output
register has three skid entries behind it. The hold for the next cycle is raised when the
entries that will be full then and the beats presented in this cycle and the cycle before
number more than three. With the MAC ready, the output register alone is full and two beats
are on their way, so reads continue in every cycle.

The framer takes the flit mode, both session numbers, the running credit count, the free credit
balance and the MAC address of a frame's peer, and the local MAC address, in the cycle in which
it takes the frame. The fields follow the frame in three registers that stand for the replay's
issue register, read and read stage (``issue_fields``, ``read_fields`` and ``out_fields``), and
the acknowledgment and NAK flag travel in the beat's context through the replay itself. The two
addresses follow the frame in three registers of their own (``issue_addresses``,
``read_addresses`` and ``out_addresses``). Only the first beat carries them, and the replay
reads that beat in the first cycle without ``read_hold`` after the take, so the issue copy loads
in every cycle without ``read_hold`` and the two stages behind it in every cycle. A frame
therefore leaves with the header and length of its take, even when a flush of its peer or a
write of ``PEER_CONFIG`` or of a MAC address register comes while ``mac_tx_ready`` holds it.

A timeout replay starts from the retry timer of its peer. The timer is reloaded with
``RETRY_TIMEOUT`` in every cycle in which the peer has no frame outstanding, an acknowledgment
releases a frame or a NAK arrives, and it fires ``RETRY_TIMEOUT`` + 1 cycles after its last
reload. A reload is applied one cycle late from the timeout kept from its own cycle, and the
timer that the fire sees is corrected for it, so the acknowledgment check does not reach the
timer's registers and the fire comes in the same cycle as with an immediate reload. When the MAC
is ready and no other frame waits, the last beat of a lone lost frame's replay leaves
``mac_tx_data`` exactly ``RETRY_TIMEOUT`` + 5 cycles after the last beat of its first
transmission.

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
head buffer beside the clock port. Each macro group (the low-half replay row, the high-half
replay row, the frame buffer and the trackers) gets a chain of repeaters from the head, a group
buffer at the group's centre and a BUFx8 leaf buffer at each macro clock pin. The repeaters
stand at most 60 um apart, and every chain has the same number of them. Cells rather than wires
then set the branch's delay, so that the lead follows the register tree from SS to FF. Delay
buffers ahead of the head move the macros later until one more would take the lead below 50 ps
at SS or at FF.

The first branch had one buffer for each group and one trunk buffer, and wires set most of its
delay. On the frozen placement of the column arrangement it led by 53.8 ps at SS, but at FF its
macros were clocked 61 ps after a register that writes them, and the macros' write data pins
missed hold by up to 75 ps (``runs/cts.rst``). With the repeater chains the lead follows the
registers across the corners. On the staggered rows the branch leads the register mean by
62.4 ps at SS and 52.4 ps at FF with one delay buffer, run T6 (``runs/cts_rows.rst``).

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
the core area left free by the macros, and the target is 52%. The macros cover 29,692 um2:

   8 x 2,793 + 4 x 1,556.1 + 4 x 280.9 = 22,344 + 6,224.4 + 1,123.6 = 29,692 um2

The frozen netlist (commit ``1a8f19e``) has 12,743 um2 of cells after the scan swap. At 52%
the core is 29,692 + 12,743 / 0.52 = 54,198 um2. With the core 2.16 um inside each die edge
and the core height on the row grid, the die is 270.270 x 207.900 um (56,189 um2, ratio 1.300
to 1) and the core 265.950 x 203.580 um. This outline is fixed. The flow holds the die height
at 207.900 um, so later RTL changes keep it, and the die area is at most 56,300 um2.

The outline was first frozen at 40% (287.820 x 221.400 um), after a global route at 52% on
pre-freeze RTL left 621,142 tracks over capacity. That route ran after a clock tree with about
14,000 hold buffers and at -711 ps of placed slack, and no arrangement on the frozen netlist
had been shown to miss 52%, so the outline returns to 52% with the region table and the cut
budget below.

Because the macros cover 55% of the core, the floorplan is built from a table of area per
region, not from the total alone. The outline fixes the average fill, and the arrangement
controls its spread. No region outside the pin channels is planned more than 5 points above
the average of those regions, at synthesis, after repair and after the ECO. The RTL changes of
the macro rows (issue entries, one write slot, reset copies) and the read stage took the netlist
to 13,852.6 um2 after the scan swap, so utilization in the fixed outline is 56.7%.

Arrangement
-----------

The four-column arrangement of the first floorplans (full-height replay columns with the cells
in strips, pin channels and margins) ended global routing 97,729 to 345,686 tracks over
capacity in every variant. The strips and margins were both the cells' only area and the only
east-west routes past the columns, and each pin channel faced four macros and carried their
buses 168 um north to south. The block therefore uses staggered macro rows. The sketch below
has west on the left and north at the top. R0 to R7 are the replay macros (bank and half), F
the frame buffer macros, T the tracker macros, and ``>`` or ``<`` marks the pin side.

::

    north edge: pt_in over R0 and R1
   +------------------------------------------+------------------------------+
   | R0L>| ch1 |<R1L  R2L>| ch2 |<R3L          | F even>| frame ch |<F odd | mac |
   |  low halves of banks 0 to 3              |                        |     |
   +----------------------------+             +------------------------+ pins|
   |                            |  overlap    |   north-east corner          |
   |  south-west corner         +-------------+------------------------------+
   |  cxl pins, remap, restore, | R0H>| ch3 |<R1H  R2H>| ch4 |<R3H          |
   |  packer, replay control,   |  high halves of banks 0 to 3             |
   |  pass-through   T T  T T   |                                          |
   +----------------------------+------------------------------------------+
    south edge: pt_out, ring, clocks, resets and scan under the south-west corner

The low halves (bytes 0 to 31) of the four replay banks form a row along the north edge from
the west, and the high halves (bytes 32 to 63) a row along the south edge from the east. Each
row is two face-to-face pairs, bank 0 with bank 1 and bank 2 with bank 3, each pair facing a pin
channel, and the two pairs stand back to back. Channel 1 is 16.43 um wide, channels 2 to 4
12.54, 12.11 and 12.54 um. The rows overlap over 53.99 um, and a gap of 34.80 um lies between
them. The frame buffer is a block of two columns, the even bank west of a 16.0 um channel and the odd bank east of it, against the north edge in
the north-east corner. The trackers stand along the south edge of the south-west corner as two
face-to-face pairs with a channel of 10.22 um each, the least step of the macro grid at or
over 10 um. All macros stand in R0 or MY, on the 0.432 um
by 2.16 um macro grid, placed by instance name. Their sites are given below in core
coordinates (lower left, um).

=========================== ============ ============ ======= ==============================
Macros                      x            y            Orient  Pins face
=========================== ============ ============ ======= ==============================
Replay bank 0, low half     0.000        118.80       MY      Channel 1
Replay bank 1, low half     49.680       118.80       R0      Channel 1
Replay bank 2, low half     82.944       118.80       MY      Channel 2
Replay bank 3, low half     128.736      118.80       R0      Channel 2
Replay bank 0, high half    108.000      0.00         MY      Channel 3
Replay bank 1, high half    153.360      0.00         R0      Channel 3
Replay bank 2, high half    186.624      0.00         MY      Channel 4
Replay bank 3, high half    232.416      0.00         R0      Channel 4
Frame even bank, low, high  162.000      155.52, 108  MY      Frame channel
Frame odd bank, low, high   211.248      155.52, 108  R0      Frame channel
Trackers 0 and 1            34.560,      0.00         MY, R0  Tracker channel 1
                            53.136
Trackers 2 and 3            61.776,      0.00         MY, R0  Tracker channel 2
                            80.352
=========================== ============ ============ ======= ==============================

The south-west corner (108.0 x 118.8 um) takes the CXL pins, remap, restore, the trackers,
the packer, the replay control and the pass-through stages. The north-east corner (108.3 x
119.6 um, half of it the frame buffer block) takes the MAC pins, the frame writer, the
unpacker and the framer. The overlap between the rows holds the scheduler. Each pin channel
holds the logic at its macros' pins, the issue entries of its two banks and their address and
enable drivers, and opens at one end onto a corner or the overlap.

Regions
-------

Every standard cell is planned in one region. A cell belongs to the register or macro that it
feeds, found by a backward walk from every register and macro input, and the owner's name
decides its region by the rules below, in order. Cells that reach no register take the owner
of their driver, and every other cell belongs to the south-west corner.

=================================== ============= ===================================================
Owner                               Region        Reason
=================================== ============= ===================================================
Banks 0 and 1, low half             Channel 1     Issue entries, address and enable at their pins
Banks 2 and 3, low half             Channel 2     As channel 1
Banks 0 and 1, high half            Channel 3     As channel 1
Banks 2 and 3, high half            Channel 4     As channel 1
Scheduler                           Overlap       Between the CXL and MAC sides
Frame writer, unpacker, framer      North-east    At the ``mac_*`` pins and the frame buffer
Remap, restore, packer, replay      South-west    At the ``cxl_*`` pins and the trackers, where the
control, CSR, ring node,                          write path enters the replay unit
pass-through
=================================== ============= ===================================================

The region table below comes from the floorplan stage on the netlist of commit ``4ac66f9``
(``make floorplan``, build report ``floorplan_regions.txt``), 13,889.5 um2 after the scan swap,
56.8% of the free area. Free area is the region less the macros and their 1.08 um keep-outs.
Fill is given at synthesis (after the scan swap), after 15% growth in repair, tree and hold
repair, and after the ECO's 7.7% more. The average outside the pin channels is 67.7% at
synthesis, so the ceiling is 72.7%. Channel 1 was widened from 12.11 to 16.43 um, which took
the placed global route of the issue entries' netlist from 44,954 to 31,970 tracks over
(``runs/route_zero.rst``).

============ ============================ ======== ======== ======== ======== ======== ========
Region       Rectangle (um, core)         Free um2 Cells    Synth    Repair   ECO      Units
============ ============================ ======== ======== ======== ======== ======== ========
South-west   0.00 0.00 108.00 118.80      11,175.6 7,987.9  71.5%    82.2%    88.5%    see above
Overlap      108.00 84.00 162.00 118.80   1,771.7  470.4    26.6%    30.5%    32.9%    scheduler
North-east   162.00 84.00 265.95 203.58   5,406.5  3,964.9  73.3%    84.3%    90.8%    see above
Channel 1    33.25 118.80 49.68 203.58    1,209.8  364.1    30.1%    34.6%    37.3%    replay
Channel 2    116.19 118.80 128.74 203.58  880.2    366.7    41.7%    47.9%    51.6%    replay
Channel 3    141.25 0.00 153.36 84.00     835.8    366.2    43.8%    50.4%    54.3%    replay
Channel 4    219.87 0.00 232.42 84.00     872.1    369.3    42.3%    48.7%    52.4%    replay
============ ============================ ======== ======== ======== ======== ======== ========

The north-east corner is planned 0.6 points over its ceiling at synthesis, and both corners are
over 82% after repair and over 88% after the ECO. This is open (review item FR-4). The RTL
changes of the macro rows, the read stage and the lane copies took the netlist from 12,846.4 to 13,889.5 um2
after the scan swap in the fixed outline. Global placement runs without fences. With fences
on every region the corners were packed past the placement density, and with fences on the
pin channels alone legalization after repair did not end either (``runs/arrangement.rst``), so
the rules plan the fill but do not bind the placer.
Three register groups of the unpacker are given start places and held while global placement
runs, and are free again for repair and legalization. The two capture stages (``c2_data`` and
``c_data``) stand in columns in the frame buffer's pin channel beside the even bank's read pins,
and the merge register (``merge_data``) in the overlap, so the receive beat crosses to the
south-west corner once, from the overlap. Without this the capture stages went to the south-west
corner and the frame buffer's read data crossed the north row (``runs/capture_placement.rst``).
The floorplan check holds each region's synthesized cells, as placed, to 70% of its free area.

The cells leave the placer no room to spread. Global placement counts 22,162 um2 of free sites,
and the synthesized cells alone need a density of 0.67 there, above the placement target of
0.62, so its routability mode adds no inflation. Electrical repair therefore sizes drivers
early only up to a load of 8 times their input capacitance. This holds the placement stage's
growth to 19.4% (26.1% at the tool's default) and halved the placed route's overflow on the
same netlist (``runs/route_rows.rst``). Before its setup repair the placement stage runs the
detailed placement optimizer on the legalized placement, which shortens the wiring by 11.7%
and takes the placed route from 15,241 to 5,477 tracks over capacity (trial P4 of
``runs/wirelength.rst``). Fences were tried for the pass-through stages, under
the pins and over the overlap. Each took area from a corner at the minimum density and moved
the overflow to where the displaced cells went, so the pass-through stays unfenced and its
input buffers and first stage gather at the top of channel 1.

Crossing plan
-------------

The macros block M1 to M4. Over a macro row only M6 runs east to west and M5 and M7 north to
south, and no repeater can stand there. The table below lists every bus or control group that
crosses a macro row or the overlap between the rows, its width in nets, the layers it takes and
the registers or buffers at its ends. A placed net that crosses a macro row and is not in the
table is a placement fault.

=========================== ====== ============================= ========================================
Group                       Nets   Crosses on                    Registered or buffered at
=========================== ====== ============================= ========================================
``pt_in``                   576    North row over R0L and R1L,   Port pins, stage 1 in the south-west
                                   M5 and M7, 84 um              corner
``pt_out``                  576    The tracker row, M5 and M7,   Stage 2 in the south-west corner,
                                   33.6 um, for the pins under   port pins on the south edge
                                   it
Replay write, low half      256    Gap to channels 1 and 2       Write slot (south-west), issue entries
                                                                 in channels 1 and 2
Replay write, high half     256    Gap and overlap, M2, M4, M6   Write slot (south-west), issue entries
                                                                 in channels 3 and 4
Replay rows and enables     about  Gap and overlap               Issue entries of each channel
                            40
Replay read, low half       512    Gap and overlap to the        Read stage of each pair in channels 1
                                   north-east, M2, M4, M6        and 2, framer (north-east)
Replay read, high half      512    Overlap to the north-east     Read stage of each pair in channels 3
                                                                 and 4, framer
Receive beat to restore     about  Overlap and gap to the        Unpacker merge register (overlap),
                            560    south-west, M2, M4, M6        restore (south-west)
Tag to the trackers         about  As the receive beat           Unpacker tag register, tracker read
                            40                                   address
Replay control to framer    about  Overlap, M2, M4, M6           Replay control (south-west), framer
                            200                                  (north-east)
Settings and credits        about  Overlap                       CSR (south-west), scheduler (overlap),
                            250                                  framer and writer (north-east)
=========================== ====== ============================= ========================================

The east-west groups sum to about 2,100 nets. At the overlap the gap offers 725 M4 and 543 M6
tracks and the rows about 2,300 open M6 tracks, 3,689 open M4 to M7 tracks across the whole
cut by the cut budget. Each cut across the macros carries at most 70% of its open tracks.

The write slot's low half does not keep to this plan. In run F7 global placement put 190 of
its 256 registers in channel 1. Each register loads the issue entries of all four banks, and
its nets to channel 2 cross banks 1 and 2 on M6 near the north edge, where they are the largest
share of the overflow over bank 1 (``runs/macro_straps.rst``). A fence that held the registers
under the row did not move that wiring, because the issue entries stand in the upper half of
both channels. A write path of their own for banks 2 and 3, from the packer on, moved the
crossing to the packer's output, which stands at the mouth of channel 1, and its clock gates
doubled the hold repair (``runs/write_path.rst``). This is open (review item DR-36).

Cut budget
----------

The arrangement is also checked with cut lines across the replay macros. Each vertical cut
stands at the middle of a replay macro or channel and each horizontal cut at the middle of a
macro row or of the gap. For each cut the budget counts two figures from the placed netlist.

* Whole cut: the nets with pins on both sides, against the open M4 to M7 tracks across the
  whole core.
* Over the block: the nets with pins on both sides and every pin within the replay macros'
  span along the cut, against the open tracks within that span.

A track is open where no supply wire or macro obstruction, widened by the layer's spacing and
half its width, covers it at the cut. M1 to M3 serve the cells' own pins and wiring and are not
counted. Every cut is planned at no more than 70% on both figures. The budget also lists the
largest groups of nets across each cut by name, with bit indices removed.

Pins
----

The ports are placed by edge and segment as listed below, in die coordinates along the edge.

=================================== ======== ==================
Ports                               Edge     Segment (um)
=================================== ======== ==================
``cxl_m2s_*``                       West     61.56 to 120.96
``cxl_s2m_*``                       West     2.16 to 61.56
``mac_tx_*``                        East     146.00 to 205.74
``mac_rx_*``                        East     86.16 to 146.00
``pt_in[287:0]``                    North    4.00 to 34.00
``pt_in[575:288]``                  North    35.50 to 63.50
``pt_out``                          South    4.00 to 90.00
``ring_*``, clocks, resets, scan    South    92.00 to 108.00
=================================== ======== ==================

The lower ``pt_in`` segment stands over replay bank 0's low half. Global placement puts the
pass-through's first stage at the top of channel 1 rather than under the row, so the bus runs
east to west on M6 over the macros to reach it. The upper segment therefore starts over the
channel and covers bank 1's low half only to x 63.50 um. In trial Z1 this took the placed
route over bank 1's low half from 1,700 to 461 tracks over capacity (``runs/pass_pins.rst``).

Routing layers and power grid
-----------------------------

Signals route on M1 to M7. M8 and M9 carry power only. The power grid is built from the
straps below. Each is a VDD and a VSS strap at the spacing given, repeated at the pitch.

======= ============================================= ============ ============ ============
Layer   Use                                           Width (um)   Pitch (um)   Spacing (um)
======= ============================================= ============ ============ ============
M1, M2  Rails on every row boundary                   0.018        0.27         n/a
M3      Straps over the standard-cell rows            0.090        2.7          0.108
M5      Straps over each macro's M4 supply pins       0.120        2.16         0.24
M6      Straps over the cells and the trackers        0.288        10.8         0.448
M6      Straps over the replay and frame buffer       0.160        21.6         0.160
        macros
M7      Straps                                        0.544        10.8         0.544
M8      Mesh that carries power only                  1.6          10.8         1.6
M9      Mesh that carries power only, supply pins     1.6          10.8         1.6
======= ============================================= ============ ============ ============

Legalization keeps every cell with an M2 shape, pin or obstruction, from covering an M3
strap. The scan flops and clock gates therefore stand only in the windows between the M3
pairs, one window per row and pitch. The VDD and VSS straps of a pair stand 0.108 um apart,
so that a window is 2.412 um wide and takes an SDFHx1 (1.35 um) and an ICGx1 (0.972 um)
side by side. At 0.36 um apart a window was 2.16 um wide, and the clock gate clones found no
room near their registers (``runs/gate_clones.rst``).

The core straps stop 0.54 um from each macro, half the placement halo, so that the rail on
top of the last row beside a macro still meets an M3 strap. The M6 pairs count from the south
edge of the core, so the rows under the north edge can lie most of a pitch above the last
pair. One more M6 pair therefore runs along the north edge, its upper strap one row inside
the core, wherever the last regular pair lies more than a quarter pitch below it.

Static IR drop
~~~~~~~~~~~~~~

The static IR drop is at most 3% on each rail (VDD and VSS), which is 21 mV of the 0.7 V
supply at TT, counted from the block's supply pins. It is analysed at the power of the bench's
workload run on the routed netlist at TT, with the macro powers given in `Memories`_ added to
each macro's own. On the second full pass this power was 214.8 mW, of which 144.4 mW were in
the macros (56.4 mW of their own and the 88 mW added) and 70.4 mW in the standard cells, so
each rail carries 307 mA. Averaged over the core the cells draw 1.6 uA/um2, and 3.2 uA/um2
over the area that the macros leave free. The densest 10.8 um squares draw 14.1 uA/um2 in
channel A and 9.0 uA/um2 in the east strip. The grid is sized for 17 uA/um2, a fifth above
that peak, because the outline at 52% puts the same power on 12% less area.

The second pass's grid had M3 straps at 5.4 um, M6 at 10.8 um, M7 to M9 at 21.6 um and 13
supply pin shapes per net. It dropped 45.4 mV on VDD, in the east strip, and 38.3 mV on VSS.
The table below gives how much of that VDD drop went away when the resistance of one group
of layers was set near zero, in one analysis each of the second pass's routed database.

================================= ====================
Layers shorted                    Drop removed (mV)
================================= ====================
M6                                15.4
M3                                11.7
M7                                6.8
V3 to V5 (M3 to M6 via stacks)    4.3
M1, M2 and V1 (rails)             3.9
M8                                2.3
M4 and M5                         1.8
V2                                0.6
V6, V7 or V8                      0.5 at most
================================= ====================

The drop therefore lay in the straps below M8 and followed the local current density. The
mesh and the pins added little.

Grid sizing
~~~~~~~~~~~

A strap of sheet resistance R, width w and pitch p, fed from both ends by the layer above at a
span s, drops j p s\ :sup:`2` R / (8 w) at its middle under a uniform current density j. The
table below applies this at j = 17 uA/um2 with the sheet resistances of the sign-off's
analysis, for the second pass's grid and for this one. The span of M3 is the M6 pitch, that of
M6 the M7 pitch and that of M7 the M8 pitch.

====== ============ ============ ============== ============== ==============
Layer  R (ohm/sq)   Width (um)   Pitch (um)     Span (um)      Drop (mV)
====== ============ ============ ============== ============== ==============
M3     0.654        0.090        5.4 to 2.7     10.8           9.7 to 4.9
M6     0.380        0.288        10.8           21.6 to 10.8   14.1 to 3.5
M7     0.401        0.544        21.6 to 10.8   21.6 to 10.8   15.8 to 2.0
====== ============ ============ ============== ============== ==============

The rule takes the peak density over a whole span, so it overstates the long spans of the
second pass (15.8 mV on M7 against the 6.8 mV measured). M7, M8 and M9 at 10.8 um take the
largest share away without a further M6 strap, and M8 and M9 cost no signal track. Each M9
strap lies within about 4 um of an M7 strap of its net and M8 crosses M7 every 10.8 um, so M7
carries current for at most 5.4 um and M8 for about 4 um. Halving the M3 pitch also halves
the span of the rails. The rule is not applied to the rails, V2 and the via stacks. The
analysis gave them 5.8 mV together on this grid with M3 at 5.4 um, before the M3 pitch was
halved.

The table below gives the worst drop of this grid (power grid run record, section 3). Before
the clock tree the estimate spreads the tree's power over the placed cells, so it reads high.

========================================== ================== ==================
Database                                   VDD                VSS
========================================== ================== ==================
Second pass, after the clock tree          15.7 mV (2.24%)    12.5 mV (1.79%)
Second pass, placed                        18.4 mV (2.63%)    13.6 mV (1.94%)
Outline at 52%, placed                     15.1 mV (2.15%)    13.1 mV (1.88%)
Closure run, routed (sign-off ``ir``)      13.7 mV (1.95%)    12.5 mV (1.78%)
Run F7, routed (sign-off ``ir``)           17.3 mV (2.48%)    13.2 mV (1.88%)
========================================== ================== ==================

On the closure run's routed layout the sign-off's static analysis leaves 7.3 mV (35%) of the
limit on VDD, and on run F7's, with the macros' own M6 pairs, 3.7 mV (18%). Neither layout's
wiring is clean (``runs/final.rst``, ``runs/macro_straps.rst``).

The straps cross one another with the via arrays below at every crossing of a VDD or a VSS
pair. Via arrays above M6 use a cut pitch wider than the default, since the default breaks
the spacing rules of V6 and V7 and the metal rules at V8.

======================== ================================================ =============
Connection               Array at each crossing                           Cut pitch (um)
======================== ================================================ =============
M1 to M2                 Cuts along the whole rail                        default
M2 to M3                 1 x 2 cuts                                       default
M3 to M6                 Stack of 5 V3, 5 V4 and 2 V5 cuts                default
M4 pins to M5 (macros)   1 x 2 cuts                                       default
M5 to M6 (trackers)      1 x 2 cuts                                       default
M5 to M6 (other macros)  2 x 2 cuts                                       default
M6 to M7                 4 x 7 cuts                                       0.078
M6 to M7 (macros)        2 x 7 cuts on the narrow pairs                   0.078
M7 to M8                 21 x 7 cuts                                      0.078
M8 to M9                 14 x 14 cuts                                     0.114
======================== ================================================ =============

The replay and frame buffer macros have a grid of their own on M6. Its narrow pairs, 9.4 um
above each macro's south edge and every 21.6 um from there, join the M5 straps to the M7
straps and carry only the macro's current. They replace the core pairs over those macros,
because M6 is the only horizontal signal layer there. The trackers keep the core pairs, since
the block's worst drop lies at their supply pins. On run F6's database after the clock tree
this grid leaves the drop at 17.4 mV (2.48%) on VDD, at a tracker as before, and raises VSS from
13.1 mV (1.88%) to 13.4 mV (1.92%), now at the frame buffer's even low bank (``make
ir-estimate`` with run F6's instance power). M7 to M9 at 10.8 um cross each replay macro at
least three times per net.

Supply pins
~~~~~~~~~~~

Every M9 strap is a supply pin, 1.6 um wide over the full core height. The block has one pin
shape per net every 10.8 um (26 per net on the second pass's outline, 24 for VDD and 25 for
VSS on the outline at 52%). Chip integration
connects each pin along its length from its own grid on the layer above M9, with straps that
cross the block's pins at a pitch of at most 21.6 um and a via array at every crossing. The
sign-off feeds each net over the full length of its pins, so the drop along a pin between two
such crossings, at most 2.7 mV at the densest point (0.401 ohm/sq over 1.6 um, 184 uA per um
of pin, 21.6 um apart), falls in the chip's share of the drop, not the block's. Fed only at
1.6 um squares every 21.6 um along each pin, the second pass's database after the clock tree
drops 18.1 mV on VDD with this grid, against 15.7 mV when fed over the whole pins.

Cost in routing tracks
~~~~~~~~~~~~~~~~~~~~~~

A strap takes the tracks within its width and one spacing on each side. The table below gives
the share of each signal layer's tracks that the straps take.

====== ====================================== ==================== ====================
Layer  Where                                  Second pass          This grid
====== ====================================== ==================== ====================
M3     Over the standard-cell rows            8 of 150 (5.3%)      8 of 75 (10.7%)
M6     Over the cells and the trackers        12 of 169 (7.1%)     12 of 169 (7.1%) *
M6     Over the replay and frame buffer       12 of 169 (7.1%)     8 of 338 (2.4%)
       macros
M7     Everywhere, over the replay macros     20 of 338 (5.9%)     20 of 169 (11.9%)
====== ====================================== ==================== ====================

\* One more pair of 12 tracks along the north edge, over the north macro row and the north-east corner.

M6, the only horizontal signal layer over the replay macros, keeps 97.6% of its tracks there. M4 and M5
lose a pad at each M3 to M6 via stack, twice as many as before, over the standard-cell rows
only.

Cut-line table
--------------

The cut budget of the placed design on the staggered rows is given below (``make cut-budget``
on run M1, commit ``954efe7``, run record ``runs/arrangement.rst``). Cuts v1 to v10 are vertical,
from west to east, at the middle of each replay macro and channel, and h1 to h3 horizontal, at
the middle of the south row, the gap and the north row.

===== ======================== ======== ====== ====== ====== ======================================
Cut   Position                 At (um)  Nets   Tracks Use    Largest driver classes
===== ======================== ======== ====== ====== ====== ======================================
v2    Channel 1                41.47    4,618  6,490  71.2%  replay 934, remap 823, restore 759
v3    Bank 1, low half         64.14    3,361  4,739  70.9%  unpacker 970, replay 492
v4    Bank 2, low half         97.41    3,931  5,440  72.3%  replay 2,583, unpacker 552
v5    Bank 3 low, bank 0 high  126.78   2,805  3,689  76.0%  replay 1,681, unpacker 580, framer 385
v6    Channel 3                143.20   2,148  3,689  58.2%  replay 1,016, unpacker 590
v8    Frame buffer, bank 2     205.41   3,477  5,440  63.9%  frame writer 895, framer 761, CSR 503
      high
h2    Gap between the rows     103.56   5,224  9,208  56.7%  replay 1,579, unpacker 1,085
h3    North row                162.96   4,654  8,480  54.9%  replay 1,757, framer 1,080
===== ======================== ======== ====== ====== ====== ======================================

Cuts v2 to v5 are over the 70% limit, v5 at the rows' overlap most. The rows not listed are
within 65%. This is open, and the issue entries' and read buses of channel 1 and the replay
control's spread between the corners are the main users (``runs/arrangement.rst``, section 5).

Clock tree
==========

Structure
---------

The registers of the staggered rows sit in the south-west and north-east corners, in the gap
between the rows and in the four pin channels. The ``clk`` pin stands on the south edge at
x 92 um, between the east end of the tracker row (x 90.9 um) and the west end of the high-half
row (x 110.2 um), so the pin lies in the south-west corner's east margin. All die coordinates
below are in um.

The tree has a trunk and one root. The trunk runs north from the pin along the east side of the
south-west corner into the gap between the rows. The root buffer stands in the gap at about
(134, 103), about 145 um from the pin, and it reaches the farthest registers of both corners
(near (2, 2) and (268, 205)) over about 235 um, so no half needs a delay to match the other.
The first level of the tree splits the registers west and east of the root. The west half
covers the south-west corner and the channels of the low-half row, and the east half the
north-east corner and the channels of the high-half row, the gap carrying its wires past
the rows. Branches may cross a macro row on M5 to M7, and a buffer that lands on a macro is
legalized beside it.

The tree builder builds the register tree and the tree to the clock gates, and joins them at
the root with chains of delay buffers that match their depths. The clock stage then changes
the tree as follows.

* The registers are locked until the tree is built, so that legalizing the tree buffers and
  repair buffers moves other cells instead of pushing a leaf's registers apart.
* Every gate is a sink of the tree like a leaf buffer and drives at most 16 registers
  through one leaf buffer of its own. The repair stage has cloned the gates for this
  (section `Clock gates`_).
* A delay chain whose registers are then later than the mean by more than 10 ps at SS and at
  FF loses one buffer in each round, in at most six rounds (section `Balance`_).
* ``ring_clk`` gets a head buffer beside its pin, because the builder put the root of that
  small tree about 90 um from the pin.
* The macros hang on a separate branch (`Macro paths`_), and leaves that are early against
  the mean are delayed (section `Leaf balance`_).
* Hold is repaired after the input port buffers have taken delay cells, with the tree's cells
  locked (section `Hold repair`_).
* After the stage's last legalization the detailed placement optimizer shortens the wiring
  again with the tree's cells locked, which takes back the 7% to 11% that the stage's
  legalizations add (``runs/wirelength.rst``).

The settings are given below.

=================================== =========================================================
Item                                Setting
=================================== =========================================================
Root buffer                         BUFx16f_ASAP7_75t_L
Tree buffers                        BUFx4, BUFx8 and BUFx12f, LVT
Leaf clusters                       at most 16 registers within 20 um, BUFx8
Clock gate groups                   at most 16 registers within 20 um, one gate and one
                                    BUFx8 leaf buffer each
Clock gate clusters                 at most 8 gates within 40 um
Gate farther than 10 um from its    ICGx4 in place of ICGx1
leaf buffer
Dummy loads                         none
Macro branch leaf buffers           BUFx8
Clock wires in estimates            M5
Clock layers in routing             M4 to M7
=================================== =========================================================

Insertion
---------

The insertion target is 350 ps at SS. The trunk reaches the root in about 85 ps (two
repeaters over 145 um). From the root a register lies at most about 235 um away, which the
register tree covers in six levels of BUFx16f and BUFx12f on M5 (30 to 35 ps each with its
wire) and the BUFx8 leaf buffer (about 40 ps), about 240 ps. A gated register passes a gate
(about 25 ps) and the gate's leaf buffer in place of the last level and the leaf. The longest
path without delay buffers is then about 85 + 240 = 325 ps, and the target leaves about 25 ps
for matching the gated and ungated registers. A hold check between two registers whose clock
paths part at the root loses 10% of the unshared path to variation, about 35 ps at 350 ps.

On the staggered rows' placement the clock stage gives a mean register arrival of 390.0 ps at
SS and 244.6 ps at FF, 21.2 ps below and 26.6 ps above the mean at the 5th and 95th
percentiles (run T6 of ``runs/cts_rows.rst``, placement parasitics). The stage of the column
arrangement gave 465.3 ps on the same placement. The 40 ps over the target are delay chains
that match the two trees to each other and that the balance keeps, because neither tree's
registers are then late against the mean: three BUFx16f (about 73 ps) above the register
tree's root, and one or two on many gated branches (78 of the builder's 117 delay buffers in
all).

Clock gates
-----------

The RTL has 404 clock gates, and placement repair clones four of them. The 20 gates of 240
to 545 registers spread them over a corner or a channel, and the builder's tree below each
made the gate's clock pin lead the mean by 123 to 154 ps on the column arrangement (clock tree
run record, section 14), which its enable path lost. Every
gate is therefore cloned. Its registers are split into groups of at most 16 within 20 um, by
halving the group along its longer side, and each group gets its own gate at its centre, with
the same enable and test enable. The 20 um bound matters because the registers of one gate
can stand on both sides of a macro row. The repair stage clones the gates at the
registers' global placement, before the first legalization and before the scan enable tree,
so that the clones are legalized with every other cell and the tree reaches their test
enable pins. Cloned in the clock stage among legalized and locked registers, 180 of 1,277
gates ended more than 40 um from their registers (run L1), and 6 of 1,286 when cloned in the
repair stage (trial N3). Each gate then drives one BUFx8 leaf buffer at the
centre of its registers in place of the builder's tree of two or three BUFx16f, since an ICGx1
cannot drive 16 clock pins within the slew limit. A gate that legalization leaves more than
10 um from its leaf buffer takes ICGx4 in place of ICGx1, because in a full channel the two
can end up tens of micrometres apart.

On the staggered rows the 408 gates become 1,196, which drive 1 to 16 registers each, and 277
of them take ICGx4 (run T6). Their clock pins lead the mean by 24 to 97 ps at SS, against 78
to 226 ps for the 24 gates of more than 64 registers before. A cloned gate's enable now
reaches every clone over the area of its registers (44 gates for the framer's output gate),
and electrical repair buffers those nets as long wires. The enable of ``u_replay.u_wreg_gate``
misses setup by 475.8 ps before the stage's setup repair, against 266.7 ps for the single
gate. After the stage the least enable slack is -53.9 ps, against -61.7 ps with the builder's
trees, on placement parasitics.

Balance
-------

The tree builder matches the gate tree and the register tree with chains of delay buffers,
but it does so before the gates' own trees are replaced by leaf buffers, so some chains then
hold their registers late. After the macro branch is built, the stage measures every
register's arrival at SS and FF. In each round, every chain whose registers are later than
the mean by more than 10 ps at both corners loses one buffer, latest first and with no two
chains above the same registers, and the arrivals are measured again. The stage stops after
a round that finds no such chain, or after six rounds.

On the staggered rows three rounds take out 39 of the builder's 117 delay buffers (19, 17 and
3), and a fourth finds no chain more than 10 ps late (run T6).

Leaf balance
------------

After the balance of the chains, the registers are grouped by the leaf net that clocks them.
A leaf that clocks registers alone and is earlier than the mean by more than 20 ps at SS and
at FF gets a BUFx4 delay buffer ahead of its leaf buffer, in up to three rounds. No delay
buffer goes above a branch point, where it would also move registers that were not early.
Late leaves are not moved up, because moving leaf buffers or their parents up one level loaded
the upper nets so much that they arrived later still (clock tree run record, section 12). The
sign-off holds every port register within 50 ps of the mean at every corner.

The gated registers stand one gate and one leaf buffer below the builder's sinks. On run F2's
tree database they lie from 39.4 ps early to 63.2 ps late at SS (5th and 95th percentiles),
against 9.8 ps early to 29.4 ps late for the others. On that placement the balance delays 360
leaves in three rounds (254, 74 and 32), and the port registers then lie from -36.0 to
+85.3 ps of the mean at SS (run F4 of the hold run record, ``runs/tree_hold.rst``).

Hold repair
-----------

Hold is repaired at SS and FF after the stage's setup repair, with HB delay cells and a margin
of 5 ps over the 8 ps uncertainty. Every input port carries a minimum delay of 0 ns from the
mean register arrival, so an input register clocked after the mean needs as much more path
from its pin. Before the repair, each input port buffer whose paths miss hold, and keep more
than 150 ps of setup, therefore takes HB1, HB2, HB3 and then HB4 in its place while it still
misses. This gives the input registers their hold without hold buffers in the full rows along
the die edges. From the tree database to the end of the stage the tree's cells are locked, so
that the legalization after the repair keeps the arrivals that the repair saw. The hold
buffers are legalized within 10, 20 and then 30 um, and without a bound only if none of these
places every cell.

On run F2's placement the swap takes 1,388 of the 1,687 input port buffers, and hold repair
then meets 2,398 endpoints instead of 3,897 and inserts 3,486 HB cells instead of 4,824 (clean
run F4, commit ``39beff2``). Legalization still runs without a bound, but moves cells by 17,107
um in total instead of 127,787, and global routing after the tree ends 52,756 tracks over
capacity instead of 267,807. On trial H6's tree database, which has the same clock stage, 373
of the 1,337 clock gates stand more than 20 um from their own
leaf buffer, because the legalization after cloning found no free sites in the full pin
channels. With global-route parasitics the worst of them clocks its registers about 370 ps
after the mean at FF (run F4), and sets the worst hold at global route.

Targets
-------

The tree is held to the targets below, each measured at SS on the database of the clock
stage with placement parasitics and again on the final layout.

=================================== ================= ========================= ======================
Item                                Target            Run T6, tree database     Reason
=================================== ================= ========================= ======================
Mean register arrival at SS         350 ps at most    390.0 ps                  Variation on the
                                                                                unshared clock path
                                                                                costs hold
Port registers from the mean        50 ps at most     -20.8 to +65.7 ps at SS,  Sign-off limit, 5% of
                                                      -18.2 to +50.5 ps at FF   the period
Port registers at the balance       20 ps at most     -19.7 to +45.0 ps at SS   Margin for routing
Macro branch lead at SS and FF      50 ps at least    62.4 ps at SS, 52.4 ps    Covers the macros'
                                                      at FF                     50 ps hold
Slew at every clock tree pin        60 ps at most     185 pins over at SS,      At every corner and
                                                      worst 171.0 ps            mode
=================================== ================= ========================= ======================

The figures are on placement parasitics. The slew row is the project's clock slew check on a
SPEF that the placement estimate wrote. Three targets are not met yet, and the run record
names the pins and groups that miss them.

The slew limit of 60 ps is the sign-off's limit on clock pins at TT. It is held at every pin of
the tree (buffer and gate inputs and outputs, and every register, gate and macro clock pin), at
SS, TT and FF, in both modes, so that the tree is built to meet it at the slow corner. The
project's clock slew check measures it on the final layout with extracted parasitics.

Scan order
----------

The chains are stitched by location after global placement, so that placement and repair see
them. Once the tree is built, the clock stage takes them apart and stitches them again in leaf
order. The leaf clusters of each clock are visited in a serpentine over horizontal bands 20 um
tall, with the registers of one cluster one after another, and the order is cut into 15 chains
of equal length on ``clk`` (1,401 or 1,402 registers) and one on ``ring_clk`` (109). Each chain
starts at the end nearer its ``scan_in`` pin, and no chain ends on the first stage of a
synchronizer. The chain list is written again for the checks of the final layout.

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
cell locked, within 200 um across and 120 um along the columns of where the repair put them. A net
keeps its wires unless one of its cells moved, or a new master's pin does not cover every shape of
the old pin. The other nets are routed again, globally and in detail. The ECO database's netlist
must hold no banned instance, which ``make banned-count`` checks.

While the frozen layout is open (``ROUTE_GATE=0``), its wiring has router violations over an
overflowed global route, and an incremental global route does not end on it. The ECO then routes
every signal net again, globally and in detail, with the frozen flow's settings.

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
