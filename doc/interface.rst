=====================================
Duboisia-CTB interface specification
=====================================

1 Ports
=======

1.1 Port list
-------------

The ports of ``ctb`` are listed below by edge. Every port is sampled or driven on the rising
edge of the clock named for it. ``PEERS`` is the number of peers, set at synthesis.

======================= ===== ============ ======== ===================================================
Port                    Dir   Width        Clock    Function
======================= ===== ============ ======== ===================================================
``clk``                 in    1                     Core clock, 1.0 GHz
``rst_n``               in    1            clk      Core reset, active low
``ring_clk``            in    1                     Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``          in    1            ring_clk Ring reset, active low
``cxl_m2s_valid``       in    1            clk      M2S beat valid
``cxl_m2s_ready``       out   1            clk      M2S beat taken when valid and ready
``cxl_m2s_data``        in    512          clk      M2S beat
``cxl_m2s_peer``        in    3            clk      Peer of the burst
``cxl_m2s_last``        in    1            clk      Last beat of the burst
``cxl_m2s_credit``      out   PEERS        clk      Pulse, one M2S credit released for the peer
``cxl_s2m_valid``       out   1            clk      S2M beat valid
``cxl_s2m_ready``       in    1            clk      S2M beat taken when valid and ready
``cxl_s2m_data``        out   512          clk      S2M beat
``cxl_s2m_peer``        out   3            clk      Peer of the burst
``cxl_s2m_last``        out   1            clk      Last beat of the burst
``cxl_s2m_credit``      in    PEERS        clk      Pulse, one S2M credit returned for the peer
``mac_tx_valid``        out   1            clk      Transmit beat valid
``mac_tx_ready``        in    1            clk      Transmit beat taken when valid and ready
``mac_tx_data``         out   512          clk      Transmit beat
``mac_tx_sop``          out   8            clk      Frame start per segment
``mac_tx_eop``          out   8            clk      Frame end per segment
``mac_tx_empty``        out   24           clk      Unused bytes of the end segment, 3 bits per segment
``mac_rx_valid``        in    1            clk      Receive beat valid, never stalled
``mac_rx_data``         in    512          clk      Receive beat
``mac_rx_sop``          in    8            clk      Frame start per segment
``mac_rx_eop``          in    8            clk      Frame end per segment
``mac_rx_empty``        in    24           clk      Unused bytes of the end segment
``mac_rx_error``        in    8            clk      Frame check failed, per end segment
``pt_in``               in    576          clk      Neighbor bus in
``pt_out``              out   576          clk      Neighbor bus out, ``pt_in`` two cycles later
``ring_in_data``        in    8            ring_clk Ring byte in
``ring_in_valid``       in    1            ring_clk Ring byte valid
``ring_out_data``       out   8            ring_clk Ring byte out
``ring_out_valid``      out   1            ring_clk Ring byte valid
``scan_en``             in    1                     Scan shift enable, 0 in functional mode
``scan_in``             in    16                    Scan chain inputs
``scan_out``            out   16                    Scan chain outputs
======================= ===== ============ ======== ===================================================

1.2 West M2S port
-----------------

A burst carries the flits of one peer, packed from byte 0 of its first beat, and
``cxl_m2s_last`` marks its final beat. ``cxl_m2s_peer`` is constant through a burst, and
``cxl_m2s_valid`` may be low between the beats of a burst. A burst
holds 1 to 16 flits of 68 bytes (2 to 17 beats) or 1 to 5 flits of 256 bytes (4 to 20 beats),
in the peer's flit mode, and becomes at most one frame. The number of flits follows from the
number of beats, which is the flit count plus one for 68-byte flits and four times the flit
count for 256-byte flits. The bytes after the last flit in the final beat are ignored. The
link layer sends a flit only against a credit released on ``cxl_m2s_credit``, also to a peer
that is not Up.

A burst becomes a frame only if its peer is Up when its first beat is taken and no flush of the
peer follows before the burst is written. A burst for a peer that is not Up is discarded, and a
burst whose first beat was taken before a flush of its peer is dropped wherever its beats wait.
Each tracked request of a discarded or dropped burst gets exactly one CmpErr message.

The link layer keeps the M2S credits that it holds when a peer restarts or is disabled, because
no port tells it so. The bridge counts them, as credits released less flits taken at the port,
and releases a new session's initialization balance less that count. The link layer therefore
never holds more credits than the peer granted in its session, unless the balance is below the
credits held at the restart, and never more than 64 beats of replay space (32 credits of 68-byte
flits or 12 of 256-byte flits). A burst that is discarded or dropped gives its credits back
once the new session's balance has been taken. A core reset clears the count, so the link layer
drops its M2S credits of every peer when the core is reset.

1.3 West S2M port
-----------------

Each accepted data frame leaves as one burst of its flits, packed from byte 0, with
``cxl_s2m_last`` on its final beat. A CmpErr message generated by the bridge leaves as a burst
of one flit in the peer's flit mode. It takes a link-layer buffer that no peer credit covers, so
the link layer holds it back with ``cxl_s2m_ready`` when it has no buffer free. Bursts are never
interleaved. The data and sideband hold while ``cxl_s2m_ready`` is low.

Bursts of one peer's frames leave in the order in which the frames were accepted. A CmpErr
message has no order with respect to frames. Once it is ready, it waits only for the end of the
burst in progress and then leaves ahead of every burst that has not started, so other peers'
frames can delay it by at most one burst. The Duboisia-CTB specification, section 4.2, gives
when a CmpErr message becomes ready.

1.4 MAC ports
-------------

The frame formats are given in the Duboisia-CTB specification, section 4.1.
``mac_rx_valid`` is never stalled, so a frame that does not fit the frame buffer is dropped.

1.5 Pass-through
----------------

``pt_out`` equals ``pt_in`` delayed by exactly two ``clk`` cycles in every cycle, with no reset
and no enable.

1.6 Register ring
-----------------

The ring carries packets of seven bytes on consecutive ``ring_clk`` cycles with the valid bit
high. A packet starts after at least one idle cycle. The table below gives the bytes.

====== ===============================================================================
Byte   Content
====== ===============================================================================
0      Bits 7:6 type (0 enumerate, 1 read request, 2 write request, 3 response), bits 5:0 node
1      Register address
2 to 5 Data, least significant byte first (ignored in a read request)
6      Status in a response (0 done, 1 error), zero in a request
====== ===============================================================================

An enumerate packet assigns the node number in byte 0 to the node and leaves it with that
number plus one. A node that has not been enumerated since its ring reset has node number 63.
A request whose node number equals the node's own is removed from the ring, and the node
sends a response packet with the same address when the access completes. A read response
carries the read data and a write response the data of its request, each with its status.
Every other packet passes with one cycle of delay. A response waits for the end of a packet
that is passing through. The ring master sends no other packet while a request is
outstanding, because the node discards a packet that starts while it sends its response.

A write request of a read-only, read-clear or unused address, and any access while the core is
in reset, ends with an error status and changes nothing. A read of an unused address is done
and returns zero.

Each peer's quiet timer is loaded from ``QUIET_TIME`` when it starts, which is after a core reset
and whenever the peer's bit in ``ENABLE`` is cleared. A write of ``QUIET_TIME`` therefore changes
no timer that is running, and a peer enabled after a core reset waits for the reset value. The
reset values of ``QUIET_TIME`` and ``RETRY_TIMEOUT`` meet the quiet-time rule of the link
protocol (at least 8 retry timeouts plus the longest round trip of 1,300 cycles). Software that
raises ``RETRY_TIMEOUT`` must raise ``QUIET_TIME`` with it.

``QUIET_TIME`` also sets how long a tag swept by a flush stays off the free list. Each swept tag
is held for at least the quiet time in force at its sweep, counted from the sweep, and for less
than twice the longest quarantine interval, whose rule the specification's Link protocol gives.
A later write of ``QUIET_TIME`` does not shorten the hold of a tag already swept.

Registers that set a link's identity or framing are written only while the link is disabled,
because a change in mid-session would reach the peer in the middle of a frame. The flit mode in
``PEER_CONFIG`` is changed only while the link layer holds no M2S credit of the peer, for example
after a core reset or after it has spent them on bursts to the disabled peer, because the replay
space reserved for a held credit depends on the mode. A write of
``PEER_CONFIG``, ``PEER_MAC_LOW``, ``PEER_MAC_HIGH`` or ``RETRY_TIMEOUT`` while the peer's bit
in ``ENABLE`` is set, and a write of ``LOCAL_MAC_LOW`` or ``LOCAL_MAC_HIGH`` while any bit in
``ENABLE`` is set, ends with an error status and changes nothing. ``PAGE_CAP``,
``QUIET_TIME``, ``ACK_DELAY`` and ``ENABLE`` take writes at any time. A ``PAGE_CAP`` write reaches the
replay unit one core cycle after the register changes. A frame that the bridge started before
the peer was disabled ends with the header and length that it was started with, in its own flit
mode, even when ``mac_tx_ready`` holds it across a write of ``PEER_CONFIG`` or of a MAC address.

2 Registers
===========

2.1 Register map
----------------

Registers are 32 bits wide and addressed by word. Bits not listed read as zero and ignore
writes. The table below lists the registers and their reset values. Peer ``p`` has its block
at address ``0x10 + 0x10 * p``.

========== =================== ==== ============ ==================================================
Address    Name                Type Reset        Fields
========== =================== ==== ============ ==================================================
0x00       ``ID``              RO   0x43544201   Block identifier
0x01       ``ENABLE``          RW   0            Bits PEERS-1:0 peer enable
0x02       ``QUIET_TIME``      RW   70           Bits 15:0 quiet time in units of 256 cycles
0x03       ``ACK_DELAY``       RW   32           Bits 7:0 acknowledgment delay in cycles
0x04       ``LOCAL_MAC_LOW``   RW   0x00000000   Bits 31:0 of the local MAC address
0x05       ``LOCAL_MAC_HIGH``  RW   0x00000200   Bits 15:0 are bits 47:32 of the local MAC address
0x08       ``TX_FRAMES``       RC   0            Data frames sent for the first time
0x09       ``TX_REPLAYS``      RC   0            Data frames sent again
0x0A       ``RX_GOOD``         RC   0            Good tunnel frames committed
0x0B       ``RX_BAD``          RC   0            Frames dropped for their error flag
0x0C       ``RX_NO_SPACE``     RC   0            Frames dropped because they did not fit
0x0D       ``RX_FOREIGN``      RC   0            Frames dropped as not tunnel frames
0x0E       ``RX_SEQUENCE``     RC   0            Frames dropped by the sequence or session check
0x0F       ``DROPS``           RC   0            Bits 15:0 completions replaced by null flits,
                                                 bits 23:16 credit errors, bits 31:24 M2S bursts discarded
p+0x0      ``PEER_CONFIG``     RW   0x00401000   Bit 0 flit mode, bits 15:8 bucket rate,
                                                 bits 23:16 bucket size
p+0x1      ``PEER_MAC_LOW``    RW   0x00000100+p Bits 31:0 of the peer's MAC address
p+0x2      ``PEER_MAC_HIGH``   RW   0x00000200   Bits 15:0 are bits 47:32 of the peer's MAC address
p+0x3      ``RETRY_TIMEOUT``   RW   2048         Bits 15:0 retry timeout in cycles
p+0x4      ``PAGE_CAP``        RW   128          Bits 8:0 most replay pages the peer may hold
p+0x5      ``PEER_STATUS``     RO   0            Bits 1:0 link state, bits 15:8 local session,
                                                 bits 23:16 remote session
p+0x6      ``LATENCY``         RO   0            Bits 15:0 cycles of the peer's last completion
p+0x7      ``SEQUENCE``        RO   0            Bits 15:0 sequence number of the next new frame,
                                                 bits 31:16 next sequence expected
========== =================== ==== ============ ==================================================

Counters of type RC saturate at their top value and clear when read. The count of a read
that meets an event in the same cycle is the value before the event, and the event is kept
for the next read.

3 Requests that meet
====================

Where two requests can meet on one address or resource in the same cycle, the table below
gives the outcome. The order is free only where the table says so.

=================================================== =============================================================
Requests in one cycle                               Outcome
=================================================== =============================================================
Tag allocate and tag free                           Both take effect. The freed tag may be the next one allocated,
                                                    never the one allocated in this cycle.
Replay read and replay write on one bank            The read wins, because a MAC frame cannot pause. The write
                                                    stays in the four-beat write queue and issues in the next
                                                    cycle in which its bank is free. No write cycle is lost.
Frame buffer write and read on one bank             The write wins, because the MAC receive stream cannot stall.
                                                    The read waits one cycle.
Register access while the core is in reset          The ring node ends the access with the error status, and no
                                                    register changes.
Core reset after the core completes a register      The access ends either done, with its read or written data,
access and before its response                      or with the error status. In both cases the reset clears
                                                    the register file.
Register access while the ring node is in reset     The core ends an access in progress without changing a
                                                    register if the write is not yet done. The register file
                                                    keeps its values.
Credit return and credit use for one peer           Both are counted, and their order does not matter.
NAK and retry timeout for one peer                  One replay, from the NAK's acknowledgment value.
Acknowledgment during a replay                      The acknowledged frames are released, and the replay
                                                    continues with the first frame still unacknowledged.
Register read of a counter and a counted event      The read returns the value before the event, and the event
                                                    is kept for the next read.
CmpErr message and a burst that has not started     The CmpErr message leaves first, after the end of the burst in
                                                    progress.
Flush of a peer and an M2S burst of that peer in    A burst whose first beat was taken before the flush is dropped,
progress                                            wherever its beats wait. Each tracked request of the burst
                                                    gets exactly one CmpErr message, from the sweep if it was
                                                    allocated before the flush and from its own error completion
                                                    after it. A burst whose first beat is taken after the flush
                                                    belongs to the peer's next session.
A peer's data or acknowledgment frame of the        The frame is accepted and moves the peer to Up. A data frame
recorded session while the peer is Initializing     in sequence leaves on the west port.
Restart of a peer's session and a frame to that     The frame is sent to its end with the sessions,
peer that the bridge has started                    acknowledgment and credit count of its start. No frame is
                                                    started for the peer after the restart frame takes effect.
A peer's frame out of sequence and the frame that   No NAK is sent for the earlier expected value. A NAK goes out
is expected, before a frame to the peer starts      at most once for each expected value, and only with it.
=================================================== =============================================================
