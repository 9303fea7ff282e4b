Link protocol
-------------

Link states
~~~~~~~~~~~

Each peer has its own link state, kept by ``ctb_scheduler``. The states are given below.

============ =========================================================================
State        Meaning
============ =========================================================================
Disabled     The peer's enable bit is 0. Nothing is sent to the peer.
Quiet        The enable bit is 1 but the quiet timer still runs. Nothing is sent.
Initializing Initialization frames are sent to the peer. Data frames are neither sent nor accepted.
Up           Data frames flow in both directions.
============ =========================================================================

A core reset clears every enable bit and starts the quiet timer, so every peer stays out of
the Up state for at least the quiet time after the reset. Setting an enable bit moves the
peer to Quiet, and then to Initializing when the quiet timer has expired. Entering
Initializing increments the peer's local session number, which runs from 1 to 255 and then
wraps to 1. Session number 0 is the reset value and means that no session is known. Clearing
an enable bit moves the peer to Disabled at once, flushes the peer and restarts the quiet
timer. Frames from a peer that is Disabled or Quiet change no link state, recorded session or
credits. The recorded session is therefore 0 when the peer enters Initializing, and the
initialization frames that the bridge sends echo 0 until it takes one from the peer.

The quiet time must be at least 8 retry timeouts plus the longest round trip. When it ends,
the peer has then given up any session that it held with the bridge before the reset or the
disable (see the retry limit below), and no frame of that session is still in flight. Session
numbers restart at 1 after a core reset, so without this rule a late frame from the peer that
echoes the bridge's earlier session 1 would be taken as an answer to the new session 1.

The reset values meet the rule on their own. ``QUIET_TIME`` resets to 70 units of 256 cycles
(17,920 cycles), and 8 retry timeouts at the reset value of ``RETRY_TIMEOUT`` (2,048 cycles)
plus the round trip of 1.3 us (1,300 cycles) take 17,684 cycles. Software that sets a longer
retry timeout or expects a longer round trip must raise ``QUIET_TIME`` to match. Each peer's
quiet timer is loaded from ``QUIET_TIME`` when it starts, after a core reset or when the
peer's enable bit is cleared, so a write of ``QUIET_TIME`` takes effect at the next start.

While Initializing, the bridge sends an initialization frame to the peer when it enters the
state and again every retry timeout. The peer moves to Up when an initialization frame from
it echoes the local session number. It also moves to Up when a data or acknowledgment frame
from it carries the recorded session and echoes the local one. That frame is accepted as if
the peer were Up already. A data frame in sequence leaves on the west port and its
acknowledgment and credits are taken. A data frame out of sequence is dropped and counted,
and no NAK is sent for it, because the peer is not Up when it is checked. This case arises when
the peer's initialization frame that echoes the local session is lost after the bridge took
an earlier one that did not. Every frame that the bridge sends carries the peer's
session number as last seen, in the echoed session field.

The bridge sends initialization frames only while Initializing. When the peer moves to Up,
the bridge sends an acknowledgment frame at once, which echoes the peer's session and tells
the peer that the bridge is Up. An initialization frame that is still waiting for the framer
when the peer moves to Up is not sent, because the peer would take it as a new origin and
restart its credits.

An initialization frame from a peer that is Up means that the peer was reset or disabled when
its session number differs from the one recorded or its echoed session differs from the local
one. The bridge then flushes the peer, increments the local session number and returns to
Initializing. The flush forgets the recorded peer session, so the peer's next initialization
frame gives the new origin. Taking the restart frame itself as the origin is not done. An initialization frame that carries the
recorded session and echoes the local one comes from a peer that has not seen the bridge's
acknowledgment frame, which may have been lost. The bridge answers it with another
acknowledgment frame and changes nothing else.

A retry limit ends a session that makes no progress. After 8 retry timeouts in a row without
a released frame while Up, or without moving to Up while Initializing with a recorded peer
session, the bridge flushes the peer, increments the local session number and returns to
Initializing.

A flush of a peer forgets the recorded peer session, which becomes 0, and drops every
unacknowledged frame and every owed credit. It frees the peer's replay pages once the framer
has finished any frame for that peer and no beat for it remains in the packer or the write
queue. It also sweeps the tracker, completing each outstanding request of the peer on the west
port with a CmpErr message, and holds each swept tag off the free list for at least the quiet
time in force at its sweep.
A frame that the framer took before the flush is sent to its end with the sessions, the
acknowledgment, the running credit count and the flit mode of the cycle in which it was taken.
No frame is taken for the peer after the flush.

An M2S burst of the peer whose first beat was taken at the port before the flush never becomes
a frame, wherever its beats wait: in the remap's entries, at the tag allocation, in the packer
or in the replay unit's write register. Its beats already written are flushed, and the rest are
dropped up to its last beat, also when the peer is Up again before they move on. The tracked
requests of its beats that reach the tag allocation after the flush get a local tag and a
tracker entry as usual and are then completed with a CmpErr message each, as are the requests
of a burst that arrives while the peer is not Up. The same holds for a tracked request that
reaches the tag allocation while its peer is not Up. So each tracked request of such a burst is
completed exactly once, by the sweep if it was allocated before the flush and by its own CmpErr
otherwise. A burst whose first beat is taken after the flush belongs to the peer's next session.
It becomes a frame of that session if the peer is Up when its first beat is taken, and it is
discarded otherwise.

The sweep completes the requests that are outstanding when the flush arrives. Each peer has a
flush epoch of 6 bits, which is stored in each tracker entry written for the peer. The sweep
walks all 512 entries and completes an entry of a flushed peer only if its epoch differs from
the peer's current one, so a peer that is Up again before the walk ends keeps its new requests.
A second flush while the walk runs restarts the walk and covers both peers. A flush advances
the peer's epoch only if an entry was written with the current epoch, so flushes with no new
tracker entry between them use one epoch. The epochs that entries may still hold run from the
peer's epoch when the last walk ended up to its current one. A flush that would advance the
epoch onto the oldest of them leaves the epoch as it is and marks the peer spent. While the mark
stands, the walk completes every entry of the peer, and each tracked request of the peer waits
at the tag allocation, as it waits for a free tag, and stops the M2S input of every peer. The
mark clears when a walk ends, or once the walk has read 513 entries after the mark, whatever
flushes restarted it meanwhile. The peer's epoch is then the only one that its entries may hold.
One entry more than the tracker holds covers a request allocated in the cycle of the mark,
whose entry is written one cycle later. So one peer's flushes stop the M2S input for no longer
than the walk takes to read 513 entries after the mark. For any number of flushes within one
walk, every entry written before a flush of its peer is swept, and no entry written after the
peer's last flush is swept. A peer is marked spent only after 63 flushes within one walk with a
new tracked request between every two of them.

The remap holds swept tags in quarantine intervals. An interval lasts the ``QUIET_TIME`` in
force at its start, or the largest ``QUIET_TIME`` in force at a sweep during the interval before
it where that is larger, times 256 cycles. A swept tag returns to the free list at the end of
the interval after the one in which it was swept. So each swept tag is held, counted from its
sweep, for at least the quiet time in force at its sweep. A later sweep does not delay its
return, and a later ``QUIET_TIME`` write does not bring it forward. With a steady ``QUIET_TIME``
of Q units, a swept tag returns between Q x 256 and 2 x Q x 256 cycles after its sweep.

A CmpErr message, from the sweep or from a tracked request of a dropped burst, is ready once
its tracker entry has been read. It then waits only for the end of the west burst in progress
and goes ahead of every burst that has not started, also when the first beat of the next burst
is already held in the output skid register, so frames of other peers delay each CmpErr
message by at most one burst. The error completions of a dropped burst wait in a queue, and
the next one is ready a few cycles after one leaves, so at most one burst of other frames ends
between two of them while the tracker has a free tag. With all 512 tags allocated, each tracked
request of the burst first waits at the tag allocation for a returned tag, and more bursts of
other peers can end between two of its CmpErr messages.

Initialization
~~~~~~~~~~~~~~

An initialization frame carries the sender's next sequence number, its acknowledgment, its
running credit count, its free credit balance and its session number. The receiver takes the
sequence number as the next sequence number that it expects, the running credit count as the
origin of later credit differences and the balance as the number of credits granted at once.
A balance of any size is valid. An initialization frame that arrives while the peer is Up
changes none of these, whether it is a repeat or the restart frame of a new peer session.
A data or acknowledgment frame is accepted from a peer only while the peer is Up, its session
number equals the recorded one and its echoed session equals the local one. Other frames are
dropped and counted as sequence drops.

Go-back-N
~~~~~~~~~

Each frame to a peer takes the peer's next sequence number modulo 2^16 when its first beat is
written into the replay buffer. A frame is ready for transmission once all its beats are
written. Frames are sent in sequence order. At most 64 frames of one peer are unacknowledged
at a time, and the packer stalls a burst for a peer at that limit.

An acknowledgment value ``a`` from an accepted frame releases every frame from the oldest
unacknowledged one up to ``a - 1``. A value outside the unacknowledged range is ignored. A
frame with the NAK flag set replays from ``a``, which means that every unacknowledged frame
from ``a`` on is sent again in order. A retry timeout replays from the oldest unacknowledged
frame. It fires when frames are unacknowledged and no acknowledgment has released a frame
for the peer's retry timeout in cycles. A NAK and a timeout in the same cycle cause one
replay. An acknowledgment during a replay releases frames, and the replay continues with the
first frame that is still unacknowledged.

The framer advances the next frame to send when it selects a frame, so a NAK or a timeout
during that frame moves the replay point and is not undone when the frame ends. A frame that
the framer has started is sent to its end, even when an acknowledgment releases it on the way.
The pages of a released frame return to the pool only after the framer has read the last beat
that it needs from them, because an acknowledgment can release the very frame that is being
sent again.

In the other direction a data frame from a peer is accepted only if its sequence number is
the one expected. Otherwise it is dropped, counted as a sequence drop, and a NAK is sent to
the peer, at most once for each expected value. The NAK goes out only with the expected value
for which it was requested, and it is not sent when that value moves on before a frame to the
peer is taken. Every frame to a peer carries the next expected sequence number, as it is when
the framer takes the frame, as its acknowledgment. When that value or the running credit count
has changed and no frame has gone to the peer for the acknowledgment delay, an acknowledgment
frame is sent. While Up, a peer to
which no frame has gone for the retry timeout is also sent an acknowledgment frame, so that a
lost acknowledgment or credit update is repeated even when nothing is unacknowledged.

Credits
~~~~~~~

A credit is one flit buffer at the receiver. Credits travel as running counts modulo 2^16, so
a lost or replayed frame neither loses nor doubles a credit.

M2S credits are granted by the peer. The difference between the running count of an accepted
frame and the last one recorded is added to the peer's owed credits. An accepted frame is an
acknowledgment frame that passes the session check, or a data frame that passes both the session
and the sequence check. The receive unpacker decides once, at the frame's header, whether the
frame is accepted, and the scheduler takes the frame's credits and any move to Up from that
decision alone, two cycles later. A flush of the peer in those cycles clears the owed credits and
the link state, so the frame's effect is then dropped. Every frame carries the running count at
the moment it is sent, replays included, so an accepted frame never carries a count older than
one accepted before it. A difference above 1,024 is an error, is ignored and is counted.

The link layer keeps its M2S credits of a peer when the peer's session restarts or the peer is
disabled, because no port tells it so. The bridge therefore counts the credits that the link
layer holds for each peer, as the credits released on ``cxl_m2s_credit`` less the flits taken at
the port, which never falls below zero, and the initialization balance of the peer's new session
is owed less that count. A count above the balance leaves a debt, which later credit differences
pay before any credit is released. A burst that never becomes a frame of the session in which its
credits were counted, because it was discarded or its first beat came before a flush, gives its
credits back to the owed count once the session's balance has been taken, since the balance was
granted for the credits held before. Owed credits saturate at 65,535.
Owed credits are released to the link layer as pulses on ``cxl_m2s_credit``, at most one per
peer and cycle, each taking one token from the peer's token bucket. The bucket gains
``bucket_rate / 16`` tokens a cycle up to ``bucket_size``.

Each released credit reserves replay space for its flit, so that every burst sent against
released credits finds its space and never holds the M2S stream that all peers share. A credit
reserves the most beats that one flit can take in the buffer, which is the beat count of a frame
of one flit: 2 beats for a 68-byte flit and 5 beats for a 256-byte flit. A frame of more flits
takes fewer beats per flit. When the last beat of a frame is written, the frame returns the
reservation of its flits. A burst that is dropped or discarded returns the reservation of its
flits in the same way, when its last beat is dropped or as each flit is taken at the port. A flush
therefore keeps the reservation of the credits that the link layer still holds, which are those
released and not spent on a burst taken before the flush. A credit is released only while all
of the following hold.

* The peer's reservation plus three more credits fits within its ``PAGE_CAP`` less the beats that
  it holds, and within 64 beats.
* The reservations of every peer plus three more credits of each fit within the free pool, less
  one page for every other Up peer that holds no page.
* The peer has fewer than 64 unacknowledged frames.

``ctb_replay`` keeps the reservation beside the space that it checks, and ``ctb_scheduler``
releases credits on the replay unit's room bit. Three more credits are allowed for because a
release reaches the reservation count one cycle after its pulse on ``cxl_m2s_credit``, and the
room bit reaches the release one cycle after it is formed. The 64-beat limit keeps the credits
that an idle link layer holds from taking much of the pool from the other peers (32 credits of
68 bytes or 12 of 256 bytes), also across restarts of the peer. The remaining owed credits wait
in the bridge. At rest the link layer holds every credit that the peer granted up to 30 credits
of 68 bytes or 10 of 256 bytes. Credits released in consecutive cycles can take it to 32 or 12,
because the three-credit margin then covers releases that the reservation does not show yet. A
peer whose initialization balance is below the credits that the link layer holds can receive up
to that many flits more than its balance, so a peer grants at least 32 credits of 68 bytes or 12
of 256 bytes.

Two cases remain in which a burst can wait for the replay buffer. A ``PAGE_CAP`` write below what
a peer holds and has reserved takes effect at once, so a burst sent against credits released
under the old cap can wait for acknowledgments. A peer whose link layer sends bursts of a few
flits can reach the 64-frame window before its replay space, and its next burst then waits for
an acknowledgment, because a credit reserves space and not a frame of the window.

S2M credits are granted by the link layer as pulses on ``cxl_s2m_credit``, which add to the
peer's running count. The link layer returns a credit for every flit that it receives,
including a null flit. A CmpErr message that the bridge generates was never sent by the peer,
so the credit that the link layer returns for it is withheld from the running count.
The credit withheld for a CmpErr message is the first pulse of its peer in a cycle after the one
in which the first beat of the message is taken. The free
credit balance in an initialization frame is the running count less the flits forwarded to the
west port for that peer, less the flits of that peer that were accepted and have not yet been
forwarded.

A credit pulse and a flit of the same peer in the same cycle are both counted, and their order
does not matter.
