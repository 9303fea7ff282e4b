Frame and flit formats
----------------------

Byte order
~~~~~~~~~~

Byte ``b`` of a 64-byte beat is carried on bits ``8b+7`` to ``8b`` of the 512-bit data bus.
Segment ``j`` of a beat is bytes ``8j`` to ``8j+7``. Multi-byte fields of the tunnel header
are little-endian (the lowest byte first). MAC addresses and the Ethertype are in network
order, so byte 0 of a MAC address field holds bits 47 to 40 of the address.

MAC segments
~~~~~~~~~~~~

Both MAC streams carry frames in 8-byte segments. The sideband bits per segment are given
in the table below.

==================== ====================================================================
Signal               Meaning for segment ``j``
==================== ====================================================================
``sop[j]``           A frame starts at byte ``8j``
``eop[j]``           A frame ends in segment ``j``
``empty[3j+2:3j]``   Unused bytes at the top of the end segment (0 to 7), valid with ``eop[j]``
``mac_rx_error[j]``  The frame that ends in segment ``j`` failed its frame check, valid with ``eop[j]``
==================== ====================================================================

A received beat holds at most one end and at most one start. When a beat holds the end of one
frame and the start of another, the end segment is below the start segment. A frame of up to
64 bytes may start and end in one beat. A received frame may start in any segment, and
``mac_rx_valid`` stays high from its first beat to its end beat. A transmitted frame always
starts in segment 0, and its beats are contiguous once its first beat has been presented, apart
from cycles in which ``mac_tx_ready`` is low. The transmit data and sideband hold while
``mac_tx_ready`` is low.

Frame layout
~~~~~~~~~~~~

A frame is a 14-byte Ethernet header, a 16-byte tunnel header and a payload of whole flits.
The MAC adds the preamble and the frame check. The table below gives the byte offsets from
the first byte of the frame.

======== ====== ==========================================================================
Offset   Bytes  Field
======== ====== ==========================================================================
0        6      Destination MAC address
6        6      Source MAC address
12       2      Ethertype, 0x88B5
14       1      Bits 3:0 frame type (0 data, 1 acknowledgment, 2 initialization), bit 4 NAK,
                bit 5 flit mode of the peer in every frame type (0 for 68-byte flits, 1 for
                256-byte flits), bits 7:6 zero
15       1      Bits 2:0 peer number, bits 7:3 zero
16       1      Bits 4:0 flit count, bits 7:5 zero
17       1      Sender's session number
18       2      Sequence number
20       2      Acknowledgment, the next sequence number that the sender expects
22       2      Running credit count
24       2      Free credit balance (initialization frames, zero otherwise)
26       1      Echoed session number, the receiver's session as last seen by the sender
27       3      Zero
30              Payload, ``flit count`` flits of the frame's flit mode
======== ====== ==========================================================================

The peer number is the bridge's own index of the remote peer, in frames of both directions.
A data frame holds 1 to 16 flits of 68 bytes or 1 to 5 flits of 256 bytes, so it is 98 to
1,118 or 286 to 1,310 bytes long. Acknowledgment and initialization frames have no payload.
They are 60 bytes long with bytes 30 to 59 zero, which is the Ethernet minimum without the
frame check.

A received frame is taken as a tunnel frame only if its destination address equals the
local MAC address, its Ethertype is 0x88B5, its peer number is below ``PEERS``, its frame
type is 0, 1 or 2, and for a data frame its flit count and length agree with its flit mode
and that flit mode is the one configured for the peer. A frame shorter than the 30 bytes of
its headers is not a tunnel frame. Any other frame is dropped and counted as foreign.

Flit layout
~~~~~~~~~~~

Flits on the west port are 68 or 256 bytes long. The first four bytes of a flit form the
flit header word, which is aligned to four bytes on the west port. It therefore never
straddles two west beats, although it may straddle two beats of a received frame. The table below gives its fields.

======== ====== ==========================================================================
Offset   Bytes  Field
======== ====== ==========================================================================
0        1      Bit 0 ``H``, a message header is present in the flit. Bit 1 ``N``, a null
                flit that the receiver discards. Bits 7:2 opaque
1        1      Bit 4 channel, bits 3:0 opcode (valid when ``H`` is 1), bits 7:5 opaque
2        2      Tag, little-endian, so byte 2 holds tag bits 7:0 (valid when ``H`` is 1)
4               Rest of the message header and data, opaque to the bridge
======== ====== ==========================================================================

A flit with ``H`` at 0 carries only data. It passes unchanged in both directions and is
never decoded, whatever its bytes hold. This is how the data slots of a message that runs
past its own flit are kept from being read as a header.

In a west burst of 68-byte flits, flit ``k`` starts in beat ``k`` at byte ``4k`` (``k`` from
0 to 15). In a burst of 256-byte flits, flit ``k`` starts in beat ``4k`` at byte 0.

Opcode table
~~~~~~~~~~~~

The M2S messages are listed below with the tracked or untracked class that decides whether
a request takes a local tag. A tracked request gets exactly one completion, an S2M message
that carries its tag. An untracked request keeps its own tag and takes no tracker entry. The
class depends only on ``H``, the channel and the opcode. The bridge does not decode ``N`` in an
M2S flit, so a flit with ``H`` at 1 is a request whatever its ``N`` bit holds.

======= ======= ============== ===========
Channel Opcode  Message        Class
======= ======= ============== ===========
0 Req   0x0     MemInv         Tracked
0 Req   0x1     MemRd          Tracked
0 Req   0x2     MemRdData      Tracked
0 Req   0x3     MemRdFwd       Untracked
0 Req   0x4     MemWrFwd       Untracked
0 Req   0x8     MemSpecRd      Untracked
0 Req   0x9     MemInvNT       Tracked
0 Req   0xA     MemClnEvct     Tracked
1 RwD   0x1     MemWr          Tracked
1 RwD   0x2     MemWrPtl       Tracked
1 RwD   0x4     BIConflict     Untracked
others          Reserved       Untracked
======= ======= ============== ===========

Every S2M flit with ``H`` at 1 is a completion and returns the tag that it carries. The S2M
messages are NDR (channel 0: 0x0 Cmp, 0x1 Cmp-S, 0x2 Cmp-E, 0x3 Cmp-M, 0xF CmpErr) and
DRS (channel 1: 0x0 MemData, 0x1 MemData-NXM). The bridge itself generates only CmpErr.
The data of a DRS message follows in flits with ``H`` at 0.

Local tags
~~~~~~~~~~

A tracked M2S request leaves with a 9-bit local tag in bits 8:0 of its tag field and zeros in
bits 15:9. The local tag selects the tracker macro in bits 8:7 and the entry in bits 6:0. A
tracker entry holds the fields below, and its other bits are zero.

====== ================================================
Bits   Field
====== ================================================
15:0   Original tag
18:16  Peer number
23:19  Channel and opcode
39:24  Allocation time stamp, core clock cycles modulo 2^16
45:40  Flush epoch of the peer, inserted by ``ctb_rx_restore``
====== ================================================

An S2M completion is restored by writing the original tag back into its tag field. A
completion whose local tag is not allocated, or whose entry names another peer, is replaced
in its burst by a null flit (``N`` at 1, ``H`` at 0, the rest of the flit unchanged) and
counted. The link layer receives the null flit and returns its credit like that of any other
flit, so the peer's credit is not lost.
